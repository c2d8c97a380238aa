# Checker top sign-off

include = ["signoff/sigchk_top.limits.toml", "signoff/sigchk_top.bench.toml", "signoff/sigchk_top.common.toml"]
design = "designs/sigchk_top.json"

# Folder of the partition's views; an early run may point it at views of a placed partition
[vars]
partition = "build/sigchk_cam"

# Routed database; a timing run may point it at the copy with the fill as grounded metal
routed = "build/sigchk_top/final.def"

[files]
synth = "build/sigchk_top/synth.v"
def = "$routed"
gds = "build/sigchk_top/fill.gds"

# Camera partition, from the folder of its views
[[macro]]
name = "sigchk_cam"
lef = "$partition/sigchk_cam.lef"
gds = "$partition/fill.gds"
lib = { slow = "$partition/sigchk_cam_slow.lib", typical = "$partition/sigchk_cam_typ.lib", fast = "$partition/sigchk_cam_fast.lib" }
