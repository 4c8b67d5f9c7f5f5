# The block's sign-off, as the locked limits give it: the kit's main rule deck without its density
# rules, since the density of a finished die, TopMetal2's above all, is the chip's to meet. The
# density rules and the extra decks run on the same GDS under skara_ttcm_density.toml (make density).
include = "signoff/skara_ttcm.block.toml"

# The extra rule decks are left out, as at a release of a design of over 10,000 cells.
[decks]
extra_rules = false

# workload power at the typical corner, after the clock-tree and clock-gating work
[[goal]]
figure = "power_mw"
max = 65.0
