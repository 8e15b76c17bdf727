# deliberate test fault: the late rising clock latency of clk in one model, 5 ps high
set lib [lindex $argv 0]
set channel [open $lib r]
set lines [split [read $channel] \n]
close $channel

set pin ""
set type ""
set edge ""
set planted 0
set damaged {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
  } elseif {!$planted && $pin eq "clk" && $type eq "max_clock_tree_path" && $edge eq "rise" &&
      [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
    set line [format {%svalues("%.5f");} $indent [expr {$value + 5.0}]]
    puts "views_latency: clk late rise latency $value ps made [expr {$value + 5.0}] ps in $lib"
    set planted 1
  }
  lappend damaged $line
}
if {!$planted} {
  puts stderr "views_latency: $lib has no late rising latency arc of clk"
  exit 1
}

# a new file in place of the old, since the build may be hard links to another run's
set channel [open $lib.fault w]
puts -nonewline $channel [join $damaged \n]
close $channel
file rename -force $lib.fault $lib
