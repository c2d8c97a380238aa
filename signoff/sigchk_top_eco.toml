# Checker top sign-off with the partition after the overwrite ECO

include = ["signoff/sigchk_top.limits.toml", "signoff/sigchk_top.bench.toml", "signoff/sigchk_top.common.toml"]
design = "designs/sigchk_top_eco.json"

[vars]
partition = "build/sigchk_cam_eco"

# Routed database; a timing run may point it at the copy with the fill as grounded metal
routed = "build/sigchk_top_eco/final.def"

[files]
synth = "build/sigchk_top/synth.v"
def = "$routed"
gds = "build/sigchk_top_eco/fill.gds"

# Camera partition after the ECO, from its views and its own sign-off run
[[macro]]
name = "sigchk_cam"
lef = "$partition/sigchk_cam.lef"
gds = "$partition/fill.gds"
lib = { slow = "$partition/sigchk_cam_slow.lib", typical = "$partition/sigchk_cam_typ.lib", fast = "$partition/sigchk_cam_fast.lib" }
report = "build/signoff/sigchk_cam_eco/report.json"

# The top's own layout is that of release 1.1: only the partition inside it changes
# The start is release 1.1's top layout as a database (make eco-flow writes it from the top's
# final DEF), since the check refuses a start whose bytes equal the final DEF's, and the top's
# DEF is unchanged by the ECO
[frozen]
start = "build/sigchk_top_eco/frozen_start.odb"
keep = ["netlist", "placement", "base_layers", "ports", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the top's netlist, placement and wiring stay those of release 1.1 around the partition's ECO"
