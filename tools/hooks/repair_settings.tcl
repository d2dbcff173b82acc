# ======================================================================
# repair_settings.tcl : router settings ahead of the top's repairs
# ======================================================================

# Design repair here also buffers nets into and over hardened blocks
# against crosstalk, which no limit of the project asks for. On the top's
# routed wires that took 3,007 buffers in 2,361 nets and left 57,000
# router violations, so only slew, capacitance and fanout are repaired.
set_signoff_parts -noise_cures 0

# Setup repair weighs area against period, and stops on a miss of over
# 4% of the period once a step costs more area than the default price.
# The top's spine has room (62% of its cells free after the tree), so
# 1% of the period is worth 20% of area.
set_opt_config -area_per_period 20

# The repairs keep the buffer of every port, which the placement puts
# in. Without both, sign-off found 30 ports (rst_n, s_axis_tvalid and
# the scan outputs) meeting logic with no buffer between.
set_opt_config -keep_port_buffers 1
