# Camera partition sign-off after the overwrite ECO

include = ["signoff/sigchk_cam.limits.toml", "signoff/sigchk_cam.bench.toml", "signoff/sigchk_cam.common.toml"]
design = "designs/sigchk_cam_eco.json"

# Routed database; a timing run may point it at the copy with the fill as grounded metal
[vars]
routed = "build/sigchk_cam_eco/final.def"

[files]
synth = "build/sigchk_cam_eco/synth.v"
def = "$routed"
gds = "build/sigchk_cam_eco/fill.gds"

# The ECO changes the frozen partition's database and nothing else of it
[frozen]
start = "build/sigchk_cam/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of release 1.2 on the routed partition of release 1.1: the cells that it removes leave the placement, and its ten new flops join the clock tree"
# Cells removed: the four gates that marked buffered last words, the last word's mark gate, the
# next-state gates of pair_hit and overrun_event, and the four gates that fed only those.
# Flops added: header_out, overrun_owed and dropped_pairs, on existing leaves of the checker clock.
except = [
    "u_pairing._4042_", "u_pairing._4150_", "u_pairing._4213_", "u_pairing._3595_",
    "u_pairing._4046_", "u_pairing._4379_", "u_pairing._4389_",
    "u_pairing._3515_", "u_pairing._4388_", "u_pairing._4370_", "rebuffer8095",
    "u_pairing.header_out$_DFFE_PP0P_", "u_pairing.overrun_owed*", "u_pairing.dropped_pairs*",
]

# Targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 180
