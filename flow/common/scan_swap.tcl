# SCAN ENABLE
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

if {![info exists scan_exclude]} {
  set scan_exclude {}
}

# SCAN TWINS
# SDFH and SDFL have only QN, so only DFFHQN and DFFLQN map across, by drive strength.
# A flop with Q or an asynchronous pin has no twin and stops the run.
set swapped 0
set excluded 0
set unmatched {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set kept_off 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set kept_off 1
    }
  }
  if {$kept_off} {
    incr excluded
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^(DFF|ASYNC_DFF|DFFASR)} $master_name]} {
      lappend unmatched "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    lappend unmatched "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $unmatched] > 0} {
  error "scan_swap: [llength $unmatched] flops without a scan twin: [lrange $unmatched 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops, $excluded kept off the chains"
