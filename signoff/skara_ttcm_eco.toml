# A metal-only ECO on a copy of the released layout (flow/eco_metal.mk): the block's settings with
# the changed RTL, its synthesized netlist and the changed layout given by -D design, flow, variant
# and layout, and the released database as the frozen start.
include = "signoff/skara_ttcm.block.toml"

[decks]
extra_rules = false

[frozen]
start = "$base/final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_g*_flop0"]
reason = "a metal-only change: every cell of the released layout stays in place and new logic takes spare cells; a spare flop that the change uses joins a leaf of the clock tree"

[vars]
base = "build/eco-drill/base"
