# The slice's RTL is a black box here, and the front end copies its local parameters onto each
# instance, which no netlist reader downstream accepts. They are dropped before synthesis.
set dump [tee -q -s result.string dump t:acp_slice]
foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
  setparam -unset $name t:acp_slice
}
