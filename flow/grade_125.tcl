# The 125 MHz speed grade: the base revision's outline, pins and settings at a core period of 8.0 ns.
# Only what differs from flow/settings.tcl stands here.
set func_sdc constraints/grade_125/func.sdc

# The grade has no revision after the uplink move, and its uplink budgets passed with the flops beside the
# event builder (+0.37 and +0.70 ns). With the corner region one register of its final layout lay 381 um
# from every spare group.
set uplink_region {}
