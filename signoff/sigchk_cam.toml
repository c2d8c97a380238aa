# Camera partition sign-off

include = ["signoff/sigchk_cam.limits.toml", "signoff/sigchk_cam.bench.toml", "signoff/sigchk_cam.common.toml"]
design = "designs/sigchk_cam.json"

# Routed database; a timing run may point it at the copy with the fill as grounded metal
[vars]
routed = "build/sigchk_cam/final.def"

[files]
synth = "build/sigchk_cam/synth.v"
def = "$routed"
gds = "build/sigchk_cam/fill.gds"
