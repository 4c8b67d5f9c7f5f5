# The kit's density rules and its extra rule decks on the block's final GDS, beside the block's
# sign-off (skara_ttcm.toml), whose settings it shares. Run with --only drc by `make density`.
# TopMetal2 is the chip's layer, so TM2.c, a whole-die minimum, is left for the chip to close
# (signoff/pending).
include = "signoff/skara_ttcm.block.toml"

[decks]
density = true
extra_rules = true
