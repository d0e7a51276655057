# Partition port budgets against the top's timing at u_corr0 to u_corr3, one mode and corner a run

set step $::env(BUDGET_STEP)
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set reports $::env(BUDGET_REPORTS)
file mkdir $reports
set failures 0
set_cmd_units -time ps -capacitance fF

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global step corner mode failures
  puts "port_budgets $step $corner $mode: $failures failures"
  exit [expr {$failures > 0}]
}

# Run a read step with its output captured. Any warning fails it, except the kit's own
# notes on timing groups of output pins.
proc step {name body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set output [sta::redirect_string_end]
  set log [open [file join $::reports read_$::step.log] a]
  puts $log "# $name\n$output"
  close $log
  if {$status} {
    fail "$name: [lindex [split $message \n] 0]"
    finish
  }
  foreach line [split $output \n] {
    if {![regexp {^Warning} $line]} continue
    if {[regexp {^Warning 1212: .*/asap7sc7p5t_\S+ line \d+, timing group from output port\.$} $line]} continue
    fail "$name: $line"
  }
}

proc require_files {names} {
  set missing 0
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "no file [expr {[info exists ::env($name)] ? $::env($name) : {}}] ($name)"
      set missing 1
    }
  }
  if {$missing} finish
}

proc read_libraries {names} {
  if {![llength $names]} {
    fail "no libraries given"
    finish
  }
  foreach library $names {
    if {![file readable $library]} {
      fail "no library $library"
      finish
    }
    step "read [file tail $library]" { read_liberty $library }
  }
}

# The partition alone, as its views are written: no driver on the clock port
if {$step eq "partition"} {
  require_files {BUDGET_PARTITION_NETLIST BUDGET_PARTITION_SPEF BUDGET_PARTITION_SDC}
  read_libraries $::env(BUDGET_PARTITION_LIBS)
  step "read partition netlist" { read_verilog $::env(BUDGET_PARTITION_NETLIST) }
  step "link acq_corr" { link_design acq_corr }
  step "read partition parasitics" { read_spef $::env(BUDGET_PARTITION_SPEF) }
  set ::env(ACQ_WRITING_VIEWS) 1
  set ::clock_tree_built 1
  step "read [file tail $::env(BUDGET_PARTITION_SDC)]" { read_sdc $::env(BUDGET_PARTITION_SDC) }

  set clocks {}
  foreach clock [all_clocks] {
    if {"clk" in [lmap source [get_property $clock sources] { get_full_name $source }]} { lappend clocks $clock }
  }
  if {[llength $clocks] != 1} {
    fail "partition clock: [llength $clocks] clocks on port clk, expected one"
    finish
  }
  set clock [get_full_name [lindex $clocks 0]]
  set latency [mean_clock_arrival $clock]
  set period [get_property [lindex $clocks 0] period]

  # port delays as the timer holds them, one line a port and side
  set written [file join $reports partition.sdc]
  write_sdc -digits 3 $written
  set budgets [dict create]
  set input [open $written]
  foreach line [split [read $input] \n] {
    if {![regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] .*-(min|max) .*\[get_ports \{(\S+)\}\]$} \
            $line -> direction value reference side port]} continue
    if {$reference ne $clock} {
      fail "budget of $port: delay against $reference, expected $clock"
      continue
    }
    if {[dict exists $budgets $port $side] && [dict get $budgets $port $side] != $value} {
      fail "budget of $port: two $side delays"
    }
    dict set budgets $port direction $direction
    dict set budgets $port $side $value
  }
  close $input
  if {![dict size $budgets]} {
    fail "partition budgets: no port delay in $written"
  }

  set output [open [file join $reports partition.tsv] w]
  puts $output "clock\t$clock\t$period\t$latency"
  dict for {port figures} $budgets {
    set row [list port $port [dict get $figures direction]]
    foreach side {max min} {
      lappend row [expr {[dict exists $figures $side] ? [dict get $figures $side] : ""}]
    }
    puts $output [join $row \t]
  }
  close $output
  puts [format "note: %s %s %s: mean latency of %s %.1f ps from the clk pin, %d ports with budgets" \
    acq_corr $corner $mode $clock $latency [dict size $budgets]]
  finish
}

# the top with the partition's view at the corner
require_files {BUDGET_TOP_NETLIST BUDGET_TOP_SPEF BUDGET_TOP_SDC BUDGET_PARTITION_FIGURES}

set clock_name ""
set budgets [dict create]
set input [open $::env(BUDGET_PARTITION_FIGURES)]
foreach line [split [read $input] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock { lassign $fields - clock_name period latency }
    port { dict set budgets [lindex $fields 1] [lrange $fields 2 4] }
  }
}
close $input
if {$clock_name eq "" || ![dict size $budgets]} {
  fail "no partition figures in $::env(BUDGET_PARTITION_FIGURES)"
  finish
}

read_libraries $::env(BUDGET_TOP_LIBS)
step "read top netlist" { read_verilog $::env(BUDGET_TOP_NETLIST) }
step "link acq_top" { link_design acq_top }
step "read top parasitics" { read_spef $::env(BUDGET_TOP_SPEF) }
set ::clock_tree_built 1
suppress_msg 1010
step "read [file tail $::env(BUDGET_TOP_SDC)]" { read_sdc $::env(BUDGET_TOP_SDC) }
set_propagated_clock [all_clocks]

set instances [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == acq_corr"] { get_full_name $cell }]]
if {$instances ne {u_corr0 u_corr1 u_corr2 u_corr3}} {
  fail "partition instances are '$instances', expected u_corr0 to u_corr3"
  finish
}

proc group_of {port} {
  switch -regexp -- $port {
    {^bc_} { return broadcast }
    {^cmd_} { return command }
    {^res_} { return result }
    {^st_} { return status }
    {^(scan_|test_mode)} { return scan }
    {^rst_n$} { return reset }
  }
  return ""
}

# {side {arrival required}} in ps at a pin over the paths of one clock, for the sides max and min
proc pin_times {pin clock} {
  # the pin's slack makes the timer search its arrivals and required times
  get_property $pin slack_max
  get_property $pin slack_min
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> launch] || $launch ne $clock} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        set required [sta::time_sta_ui [$path required]]
        if {![dict exists $found $side]} {
          dict set found $side [list $arrival $required]
          continue
        }
        lassign [dict get $found $side] worst_arrival worst_required
        if {$side eq "max"} {
          dict set found $side [list [expr {max($arrival, $worst_arrival)}] [expr {min($required, $worst_required)}]]
        } else {
          dict set found $side [list [expr {min($arrival, $worst_arrival)}] [expr {max($required, $worst_required)}]]
        }
      }
      $paths finish
    }
  }
  return $found
}

set unbounded 1e20
set table [open [file join $reports pins.tsv] w]
puts $table "pin\tgroup\tsetup_ps\thold_ps\tnote"
foreach instance $instances {
  set clock_pin [get_pins $instance/clk]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    fail "$instance/clk: [llength $clocks] clocks, expected one"
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  if {abs([get_property [lindex $clocks 0] period] - $period) > 0.01} {
    fail "$instance/clk: $clock has a period of [get_property [lindex $clocks 0] period] ps, the partition's SDC $period ps"
    continue
  }

  # Budgets count from the mean arrival at the partition's registers: the clock pin's
  # arrival midway between early and late, plus the partition's own mean latency.
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  set reference [expr {($early + $late) / 2 + $latency}]
  puts [format "note: %s %s at the clk pin %.1f to %.1f ps with a %.1f ps slew, registers at %.1f ps" \
    $instance $clock $early $late [get_property $clock_pin slew_max] $reference]

  set worst [dict create]
  set notes [dict create]
  foreach pin [get_pins $instance/*] {
    set port [get_name $pin]
    # the view lists the supplies as plain pins
    if {$port in {clk VDD VSS}} continue
    set group [group_of $port]
    if {$group eq ""} {
      fail "$instance/$port: in no port group"
      continue
    }
    if {![dict exists $budgets $port]} {
      fail "$instance/$port: no budget in the partition's SDC"
      continue
    }
    lassign [dict get $budgets $port] direction budget_max budget_min
    set times [pin_times $pin $clock]
    set value [sta::pin_sim_logic_value $pin]
    set setup ""
    set hold ""
    set note ""
    if {$value in {0 1}} {
      set note "constant $value"
    } elseif {![dict exists $times max] || ![dict exists $times min]} {
      fail "$instance/$port: no arrival from $clock"
      continue
    } elseif {$direction eq "input"} {
      set setup [expr {$reference + $budget_max - [lindex [dict get $times max] 0]}]
      set hold [expr {[lindex [dict get $times min] 0] - ($reference + $budget_min)}]
    } elseif {abs([lindex [dict get $times max] 1]) > $unbounded} {
      set note "drives nothing timed"
    } else {
      set setup [expr {[lindex [dict get $times max] 1] - ($reference + $period - $budget_max)}]
      set hold [expr {($reference - $budget_min) - [lindex [dict get $times min] 1]}]
    }
    puts $table [join [list $instance/$port $group $setup $hold $note] \t]
    if {$note ne ""} {
      dict update notes $group group_notes {
        dict lappend group_notes $note $port
      }
      continue
    }
    foreach {check margin} [list setup $setup hold $hold] {
      if {![dict exists $worst $group $check] || $margin < [lindex [dict get $worst $group $check] 0]} {
        dict set worst $group $check [list $margin $port]
      }
    }
  }

  # A group with no timed pin passes only when every pin in it is constant or unread.
  foreach group {broadcast command reset scan result status} {
    if {[dict exists $notes $group]} {
      dict for {note ports} [dict get $notes $group] {
        set buses [dict create]
        foreach port $ports { dict incr buses [regsub {\[\d+\]$} $port ""] }
        set names [lmap {bus count} $buses { expr {$count > 1 ? "$bus ($count bits)" : $bus} }]
        puts "note: $instance $group: [join $names {, }] $note"
      }
    }
    foreach check {setup hold} {
      if {![dict exists $worst $group $check]} {
        if {![dict exists $notes $group]} { fail "$check $instance $group $corner $mode: not measured" }
        continue
      }
      lassign [dict get $worst $group $check] margin port
      set line [format "%s %s %s %s %s: %+.1f ps at %s, limit 0" $check $instance $group $corner $mode $margin $port]
      if {$margin < 0} { fail $line } else { puts "PASS $line" }
    }
  }
}
close $table
finish
