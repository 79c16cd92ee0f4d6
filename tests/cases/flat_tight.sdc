# Top constraints with 200 ps more setup uncertainty, more than the flat setup slack
source constraints/cinclodes_fec.sdc
set_clock_uncertainty -setup 221 [all_clocks]
