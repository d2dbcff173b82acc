# ======================================================================
# rules.tcl : wire values, repair cells and routing layers
# ======================================================================

source $platform/setRC.tcl

# DFFHQx4 has no scan twin; the other cells are barred by the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# M1 carries the cells' pins and rails only.
set_routing_layers -signal M2-M6 -clock M4-M6
