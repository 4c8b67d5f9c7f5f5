ABC script for synthesis
========================

Synthesis maps with ABC's area script (ABC_AREA = 1), against the slow corner,
with the hierarchy kept (SYNTH_HIERARCHICAL = 1). Both scripts were run on the
same RTL (commit 210f379) to see what the
choice costs in cells, since the placed count is compared with the plan's 32,000.

=====================  ==============  ==============
                       area script     speed script
=====================  ==============  ==============
cells                  76,170          78,434
of which ABC buffers   3,695           8,210
cells without buffers  72,475          70,224
flops                  9,561           9,561
cell area              1,088,725 um2   1,229,171 um2
=====================  ==============  ==============

The area script gives 11% less area for 3% more logic cells, and the flow removes
the ABC buffers before the floorplan in either case. It stays. Timing was not
compared at placement, so the choice rests on the area and on the kit's known
behaviour, where the area script also gave the faster netlist.

Either way the netlist is well over twice the plan's estimate of about 30,000
cells at synthesis. The engines hold most of it: each carries two symbol-metric
units of about 3,900 cells, a forward window of about 5,200, forward and backward
units of about 5,300 each, and an a-posteriori unit of about 7,700 (per-module
counts of an earlier synthesis, before commit 210f379).
