# Layout-tool settings of the top's floorplan stage

# laypnr's repair buffers long nets over the partitions and macros against
# crosstalk, which no check of this design asks for: after global routing it
# put 7,700 buffers on them. The setting stays in the database.
set_signoff_parts -noise_cures 0
