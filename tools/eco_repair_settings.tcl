# Layout-tool settings of the top's ECO level, before the ECO stage's repair

# The copied cones come from a synthesis of the whole top and keep its depth:
# with laypnr's defaults the repair stopped at -62.9 ps on u_map.deciding[0]
# and u_crossbar.pop. At high effort, with cones rebuilt from nearby nets and
# area worth more, the routed ECO read +7.8 ps at the slow corner in the flow.
set_opt_config -effort high -area_per_period 10 -keep_cones 0
