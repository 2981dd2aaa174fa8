# The 1 GHz grade takes the release's constraints at a period of 1,000 ps.
set grade_period 1000.0
source [file join [file dirname [info script]] mlse_top.sdc]
unset grade_period
