foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
foreach library $::env(GATE_LIBS) {
  read_liberty $library
}
read_def tests/cases/gate_checks_bad.def
read_sdc tests/cases/gate_checks_bad.sdc

set result_dir $::env(GATE_RESULT_DIR)
source flow/common/gate_checks.tcl
