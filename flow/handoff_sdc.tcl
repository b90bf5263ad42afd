source $::env(DPM_SETTINGS)

# The written SDC holds the register that each port budget refers to, chosen nearest the mean clock
# arrival at every corner, so that it reads without the sign-off helpers.
set mode $::env(DPM_MODE)
set corners {slow typical fast}
set sdc constraints/${design}_$mode.sdc
# the mode's further files, as sign-off reads them
set extra_sdc [lsort [glob -nocomplain constraints/${design}_${mode}_*.sdc]]
source flow/handoff_timing.tcl

write_sdc -no_timestamp $views/${design}_$mode.sdc
