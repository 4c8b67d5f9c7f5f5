# Layer parasitics for the flow's estimates: the platform's values (setRC.tcl), with Metal5's
# capacitance taken from the sign-off extraction. scripts/layer_rc_fit.py fits every net's
# extracted capacitance at the slow corner to its routed length on each layer (least squares,
# no intercept). On the layout of run signoff-one-engine Metal5 came out at 0.191 fF/um, the
# value below; on the 47,208 routed nets of run layer-rc, which used it, the script gives 0.161,
# 0.183, 0.140 and 0.191 fF/um on Metal2 to Metal5 (runs/layer-rc.rst). The platform's 0.169, 0.183
# and 0.166 fF/um on Metal2 to Metal4 are close to that, but its 0.086 fF/um on Metal5 is less
# than half, so the global route's estimate saw long nets on Metal5 at about two thirds of their
# load, and the routed block started the ECO 0.53 ns short (run signoff-one-engine).
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.91E-04
