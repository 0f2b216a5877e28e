# The all-macro MBIST run of release 2.1.1 as the power and drop workload, on
# the ECO's layout, for the limit that holds during MBIST too. Sign-off names
# a run after its plusargs with each path cut to its last part, so the run
# that reads the copy's vectors is "test=mbist,cases=cases".
include = "signoff/pectolite_eco.toml"
name = "pectolite_eco_mbist"

[power]
workload = "test=mbist,cases=cases"
