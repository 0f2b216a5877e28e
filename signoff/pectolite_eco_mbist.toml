# The all-macro MBIST run of release 2.1.1 as the power and drop workload, on
# the ECO's layout, for the limit that holds during MBIST too.
include = "signoff/pectolite_eco.toml"
name = "pectolite_eco_mbist"

[power]
workload = "test=mbist +cases=build/eco/src/tests/cases"
