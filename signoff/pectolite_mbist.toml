include = "signoff/pectolite.toml"
name = "pectolite_mbist"

# Power and IR drop while all 12 macros run March C- together
[power]
workload = "test=mbist"
