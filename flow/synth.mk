# ABC's area script gives the faster netlist on this kit.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SYNTH_HIERARCHICAL = 1
export SYNTH_HIER_SEPARATOR = /
export REMOVE_ABC_BUFFERS = 1
