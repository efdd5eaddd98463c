# STEPS OF THE LAYOUT TOOL'S OWN FOR THE ECO
# The ECO stage sources this file where it names ECO_STEPS.

# Counts the opens, dead ends, rings and joints of the wiring, found by metal alone.
proc count_wiring_faults {} {
  return [check_wiring]
}
