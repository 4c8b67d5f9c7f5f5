# scan_en and test_mode stay free here, so that placement and repair also see the
# shift paths and the direct reset. Sign-off holds them by case analysis in each mode.
set ::flow_test_free 1
source constraints/func.sdc
