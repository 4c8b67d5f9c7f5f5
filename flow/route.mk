include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# detailed route and fill
# Decap cells are left out of the fill, since those beside some cells break Metal1 spacing.
# Fill goes in after routing, because the antenna repair after detailed routing needs free sites for its diodes.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
