read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set level [$block getName]
set out_dir $::env(OUTPUT)
file mkdir $out_dir

# NETLIST
write_verilog $out_dir/netlist.v

# CHAINS OF A HARDENED BLOCK
# BLOCK_DATA is what the block's own run wrote, so that a chain can be
# followed through the block's chains.
set block_name ""
set block_chains [dict create]
set block_masters {}
if {[info exists ::env(BLOCK_DATA)] && $::env(BLOCK_DATA) ne ""} {
  source $::env(BLOCK_DATA)
  set block_name $data_level
  set block_chains $data_chains
  set block_masters $data_masters
}

# The driver of a net, as {port NAME}, {pin ITERM} or {none {}}.
proc driver_of {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list pin $pin]
    }
  }
  return [list none {}]
}

proc input_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin_name"
  }
  $pin getNet
}

# The clock port that a pin hangs from, through clock gates, buffers and
# inverters.
proc clock_source {pin} {
  set net [$pin getNet]
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} break
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "[[$pin getInst] getName]/[[$pin getMTerm] getName] has no clock port"
}

# WALK EACH CHAIN
# A chain is followed backwards from scan_out to scan_in, through buffers
# and inverters, from each scan flop's QN to its SI and from each block's
# scan_out to the same block's scan_in. An element is {flop NAME LINK} or
# {block INSTANCE CHAIN LINK}, where LINK counts the inverters on the link
# into it. Any other cell on a chain, a lockup latch included, stops the run.
proc walk_chain {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set elements {}
  set inverters 0
  for {set steps 0} {1} {incr steps} {
    if {$steps > 1000000} {
      error "chain $index does not end"
    }
    if {$net eq "NULL"} {
      error "chain $index is open"
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$index\]"} {
        error "chain $index starts at port $driver"
      }
      break
    }
    if {$kind ne "pin"} {
      error "chain $index has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$driver getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin_name -> inner]} {
      lappend elements [list block [$inst getName] $inner $inverters]
      set net [input_net $inst "scan_in\[$inner\]"]
      set inverters 0
    } elseif {[string match SDFH* $master_name] && $pin_name eq "QN"} {
      lappend elements [list flop [$inst getName] $inverters]
      set net [input_net $inst SI]
      set inverters 0
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [input_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set net [input_net $inst A]
      incr inverters
    } else {
      error "chain $index passes through [$inst getName] ($master_name) pin $pin_name"
    }
  }

  # Turn into scan order. Each element takes the inverters found before it
  # on the way back, which lie on its input link.
  set ordered {}
  set carried $inverters
  foreach element [lreverse $elements] {
    set link $carried
    set carried [lindex $element end]
    lappend ordered [lreplace $element end end $link]
  }
  return [list $ordered $carried]
}

# The scan flops of a chain in order, each as {PATH LINK CLOCK}, and the
# inverters on the link into scan_out.
proc expand_chain {block elements out_inverters} {
  global block_chains block_name
  set flops {}
  set pending 0
  foreach element $elements {
    incr pending [lindex $element end]
    if {[lindex $element 0] eq "flop"} {
      set name [lindex $element 1]
      set clock [clock_source [[$block findInst $name] findITerm CLK]]
      lappend flops [list [list $name] $pending $clock]
      set pending 0
      continue
    }
    lassign $element kind instance inner
    if {![dict exists $block_chains $inner]} {
      error "$instance has no chain $inner in the data of block '$block_name'"
    }
    set inst [$block findInst $instance]
    lassign [dict get $block_chains $inner] inner_flops inner_out
    foreach flop $inner_flops {
      lassign $flop path link inner_clock
      incr pending $link
      set clock [clock_source [$inst findITerm $inner_clock]]
      lappend flops [list [concat [list $instance] $path] $pending $clock]
      set pending 0
    }
    incr pending $inner_out
  }
  return [list $flops [expr {$pending + $out_inverters}]]
}

set chain_count 0
foreach port [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count == 0} {
  error "$level has no scan_out port"
}

set walked [dict create]
set chains [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [walk_chain $block $index] elements out_inverters
  dict set walked $index $elements
  dict set chains $index [expand_chain $block $elements $out_inverters]
}

# CHAIN LIST AGAINST THE DATABASE
# Every listed chain must hold its flops in the listed order, every scan
# flop and every block chain must be on exactly one chain, and no chain may
# mix clocks.
set listed [dict create]
set listed_counts [dict create]
set current ""
set chain_file [open $::env(SCAN_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\d+)$} $line -> current count]} {
    dict set listed $current {}
    dict set listed_counts $current $count
  } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
    dict lappend listed $current $name
  } elseif {[string trim $line] ne ""} {
    error "chain list line not understood: $line"
  }
}
close $chain_file
if {[dict size $listed] == 0} {
  error "the chain list $::env(SCAN_CHAINS) holds no chain"
}

set faults 0
proc fault {message} {
  puts $message
  incr ::faults
}

dict for {index names} $listed {
  if {[llength $names] != [dict get $listed_counts $index]} {
    fault "chain $index: the list gives [dict get $listed_counts $index] flops and names [llength $names]"
  }
  if {![dict exists $walked $index]} {
    fault "chain $index: listed, but $level has no scan_out\[$index\]"
    continue
  }
  set found [lmap element [dict get $walked $index] {lrange $element 0 end-1}]
  set expected [lmap name $names {list flop $name}]
  if {$found ne $expected} {
    set position 0
    while {[lindex $found $position] eq [lindex $expected $position]} {
      incr position
    }
    fault "chain $index: position [expr {$position + 1}] holds '[lindex $found $position]' in the database\
      and '[lindex $expected $position]' in the list"
  }
}

set uses [dict create]
dict for {index elements} $walked {
  foreach element $elements {
    dict lappend uses [lrange $element 0 end-1] $index
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set keys [list [list flop [$inst getName]]]
  } elseif {[$master isBlock] && [$master getName] eq $block_name} {
    set keys [lmap inner [dict keys $block_chains] {list block [$inst getName] $inner}]
  } else {
    continue
  }
  foreach key $keys {
    if {![dict exists $uses $key]} {
      fault "[join $key] is on no chain"
    } elseif {[llength [dict get $uses $key]] > 1} {
      fault "[join $key] is on chains [dict get $uses $key]"
    }
  }
}

# SUMMARY
set total 0
dict for {index chain} $chains {
  lassign $chain flops out_inverters
  set inverters $out_inverters
  set clocks {}
  foreach flop $flops {
    incr inverters [lindex $flop 1]
    lappend clocks [lindex $flop 2]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    fault "chain $index mixes the clocks [join $clocks {, }]"
  }
  set through [lmap element [dict get $walked $index] {
    if {[lindex $element 0] ne "block"} continue
    list [lindex $element 1] chain [lindex $element 2]
  }]
  set text "chain $index: [llength $flops] flops and $inverters inverters on [join $clocks {, }]"
  if {[llength $through] > 0} {
    append text " through [join [lmap part $through {join $part}] {, }]"
  }
  puts $text
  incr total [llength $flops]
}
puts "$level: $chain_count chains, $total scan flops"
if {$faults > 0} {
  error "$faults faults in the chains of the database"
}

# CELL MODELS
# Scan flops and clock gates take the zero-delay models of the testbench,
# whose flops update in the NBA region, so that a clock edge reaches every
# flop, however deep in the tree, before any scan input moves. Other cells
# take the kit's model of the RVT cell of the same name, renamed.
set masters [lsort -unique [concat $block_masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]]]
set kit_modules [dict create]
foreach kit_file [glob $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v] {
  set handle [open $kit_file]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline -line {^module (\S+) \(} $text] {
    set start [string first $match $text]
    set end [string first endmodule $text $start]
    dict set kit_modules $name [string range $text $start [expr {$end + 8}]]
  }
}

set models [open $out_dir/cells.v w]
puts $models "`timescale 1ns/1ps\n"
set model_files {}
foreach name $masters {
  if {$name eq $block_name} continue
  if {[file exists tb/macros/$name.v]} {
    lappend model_files tb/macros/$name.v
    continue
  }
  if {[file exists tb/cells/$name.v]} {
    lappend model_files tb/cells/$name.v
    continue
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [$master isBlock]} {
    error "no model for $name"
  }
  set signal_pins [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
  }]
  if {[llength $signal_pins] == 0} {
    puts $models "module $name;\nendmodule\n"
  } elseif {[string match SDFH* $name]} {
    puts $models "module $name (output QN, input D, input SE, input SI, input CLK);"
    puts $models "  scan_flop model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\nendmodule\n"
  } elseif {[string match ICG* $name]} {
    puts $models "module $name (output GCLK, input ENA, input SE, input CLK);"
    puts $models "  scan_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n"
  } else {
    set twin [regsub {_ASAP7_75t_(L|SL|R)$} $name _ASAP7_75t_R]
    if {![dict exists $kit_modules $twin]} {
      error "no model for $name"
    }
    set text [dict get $kit_modules $twin]
    if {[regexp {altos_|notifier} $text]} {
      error "$name is sequential and has no zero-delay model"
    }
    puts $models "[string map [list $twin $name] $text]\n"
  }
}
close $models

set files [open $out_dir/models.f w]
puts $files [join [lsort -unique $model_files] "\n"]
close $files

# DATA FOR A PARENT LEVEL
set data [open $out_dir/chains.tcl w]
puts $data [list set data_level $level]
puts $data [list set data_masters $masters]
puts $data [list set data_chains $chains]
close $data

# TESTBENCH TABLES
# A flop's polarity is the parity of the inversions from scan_in to its QN,
# its own included.
proc verilog_path {path} {
  set parts {}
  foreach name $path {
    set name [string map {\\ {}} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
      lappend parts $name
    } else {
      lappend parts "\\$name "
    }
  }
  join $parts .
}

set longest 0
set flop_count 0
set chain_table {}
set flop_table {}
set state {}
dict for {index chain} $chains {
  lassign $chain flops out_inverters
  set parity 0
  set position 0
  foreach flop $flops {
    lassign $flop path link
    set parity [expr {($parity + $link + 1) % 2}]
    incr position
    lappend flop_table "  flop_chain\[$flop_count\] = $index; flop_position\[$flop_count\] = $position;\
      flop_polarity\[$flop_count\] = $parity;"
    lappend state "assign flop_state\[$flop_count\] = dut.[verilog_path $path].QN;"
    incr flop_count
  }
  set out_polarity [expr {($parity + $out_inverters) % 2}]
  lappend chain_table "  chain_length\[$index\] = $position; out_polarity\[$index\] = $out_polarity;"
  set longest [expr {max($longest, $position)}]
}

set svh [open $out_dir/chains.svh w]
puts $svh "localparam int CHAINS = $chain_count;"
puts $svh "localparam int FLOPS = $flop_count;"
puts $svh "localparam int LONGEST = $longest;"
puts $svh "int chain_length \[CHAINS\];"
puts $svh "bit out_polarity \[CHAINS\];"
puts $svh "int flop_chain \[FLOPS\];"
puts $svh "int flop_position \[FLOPS\];"
puts $svh "bit flop_polarity \[FLOPS\];"
puts $svh "wire \[FLOPS-1:0\] flop_state;"
puts $svh "initial begin"
puts $svh [join [concat $chain_table $flop_table] "\n"]
puts $svh "end"
puts $svh [join $state "\n"]
close $svh
