# fec_decoder constraints for writing its timing views

# The views leave out the driving cell, which would otherwise count into every
# arc of the written model.
set timing_view 1
source [file join [file dirname [info script]] fec_decoder.sdc]
