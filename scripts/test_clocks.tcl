# ----------------------------------------------------------------------------
# test_clocks.tcl : untimed registers and endpoints of one mode
# ----------------------------------------------------------------------------

# Read in plain OpenSTA, which follows the clock gates' Liberty arcs as
# written. With SE held at 1 the kit's ICG passes no rising edge there, so
# a mode that holds test_mode leaves every gated flip-flop without a
# capture or launch edge. The router's own timer passes the edge and can't
# show this.

set corner   $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set report   $::env(REPORT)

# ----------------------------------------------------------------------------
# Cells, netlist and constraints
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(NETLIST)
link_design sse
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------

sta::redirect_file_begin $report
check_setup -verbose -no_clock -unconstrained_endpoints
sta::redirect_file_end

set unclocked_pins 0
set endpoints      0
set ports          0
set registers      [dict create]
set section        ""

set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set section unclocked
    set unclocked_pins $count
  } elseif {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set section unconstrained
    set endpoints $count
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section ne ""} {
    if {$section eq "unclocked"} {
      continue
    }
    if {[regexp {^(.*)/([A-Za-z_0-9\[\]]+)$} $name -> instance pin]} {
      dict set registers $instance 1
    } else {
      incr ports
    }
  } elseif {[string trim $line] ne ""} {
    close $file
    error "unparsed line in $report: $line"
  }
}
close $file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set untimed_registers [dict size $registers]
puts [format "test_clocks %s %s: unclocked register pins %d, unconstrained endpoints %d (%d registers, %d ports)" \
  [file tail $mode_sdc] $corner $unclocked_pins $endpoints $untimed_registers $ports]

if {$unclocked_pins > 0 || $endpoints > 0} {
  puts FAIL
  exit 1
}
puts PASS
