if {![info exists ::env(CENSUS_ODB)] || ![file readable $::env(CENSUS_ODB)]} {
  puts "FAIL cell census: set CENSUS_ODB to a readable database"
  puts "CELL CENSUS FAIL"
  exit 1
}
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

# CELLS BY PREFIX
# The leaf name (after the last unescaped /) is sorted by the prefixes that
# OpenROAD's steps and this flow's hooks give their cells; any other cell
# keeps its name from synthesis and counts as "(design)".
# Resizer cells are the prefix and a number, tree cells the prefix and "_".
# The RAM clock branch of the tree step names its cells ram_clk and a word
# (ram_clkbuf_0, ram_clktrunk_0, ram_clkchain_0_1), and the balance of the
# clock gates' branches its buffers clkdelay_, the split of large leaves
# clksplit_, the split of buffers with many leaves clkbranch_, the
# balance of groups of leaves clkgroup_ and the leaf buffers of stray
# registers clkstray_, and the clock input buffer beside the clk pin is
# clkport_0.
set ::tool_prefixes {clkbuf_leaf_ clkbuf_regs clkbuf_ clkport_ clkdelay_ clksplit_ clkbranch_ clkgroup_ clkstray_ clkload delaybuf_ ram_clk[a-z]*
  hold wire split rebuffer max_cap max_length place clone input output
  scan_in_buffer scan_out_buffer eco TAP_TAPCELL_ROW PHY_EDGE_ROW FILLER DECAP}
set tree_step_prefixes {clkbuf_leaf clkbuf_regs clkbuf clkport clkdelay clksplit clkbranch clkgroup clkstray clkload delaybuf ram_clk*}

proc name_prefix {name} {
  regsub -all {\\/} $name {@} flat
  set leaf [lindex [split $flat /] end]
  foreach p $::tool_prefixes {
    if {[regexp "^(${p})\[_0-9\]" $leaf -> prefix]} { return [string trimright $prefix _] }
  }
  return "(design)"
}

array set by_prefix {}
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set p [name_prefix [$inst getName]]
  if {![info exists by_prefix($p)]} { set by_prefix($p) 0 }
  incr by_prefix($p)
  incr total
}
puts "CENSUS database $::env(CENSUS_ODB)"
puts "CENSUS standard cells $total"
set tree_step 0
foreach p [lsort [array names by_prefix]] {
  puts [format "CENSUS prefix %-24s %7d" $p $by_prefix($p)]
  foreach pattern $tree_step_prefixes {
    if {[string match $pattern $p]} {
      incr tree_step $by_prefix($p)
      break
    }
  }
}
puts "CENSUS tree step cells $tree_step"

# CLOCK NETWORK
# Cells whose master is a buffer, an inverter, a delay cell or a clock gate
# are followed to their outputs, and any other cell is a sink.
set bterm [$block findBTerm clk]
if {$bterm eq "NULL"} {
  puts "FAIL cell census: no clk port in $::env(CENSUS_ODB)"
  puts "CELL CENSUS FAIL"
  exit 1
}
set queue [list [$bterm getNet]]
array set seen_net {}
array set tree_prefix {}
array set tree_master {}
set sinks 0
set tree 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists seen_net([$net getName])]} { continue }
  set seen_net([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} { incr sinks; continue }
    incr tree
    set p [name_prefix [$inst getName]]
    if {![info exists tree_prefix($p)]} { set tree_prefix($p) 0 }
    incr tree_prefix($p)
    if {![info exists tree_master($master)]} { set tree_master($master) 0 }
    incr tree_master($master)
    foreach out [$inst getITerms] {
      if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
if {$tree == 0} {
  puts "FAIL cell census: no cell on the clock network of $::env(CENSUS_ODB)"
  puts "CELL CENSUS FAIL"
  exit 1
}
puts "CENSUS clock nets [array size seen_net], cells on them $tree, sink pins $sinks"
foreach p [lsort [array names tree_prefix]] {
  puts [format "CENSUS clock prefix %-18s %7d" $p $tree_prefix($p)]
}
foreach m [lsort [array names tree_master]] {
  puts [format "CENSUS clock master %-24s %7d" $m $tree_master($m)]
}

# HOLD CELLS
# Release 1.1 allows at most 1,000 cells of hold repair in the final netlist.
set hold_limit 1000
set hold [expr {[info exists by_prefix(hold)] ? $by_prefix(hold) : 0}]
if {$hold > $hold_limit} {
  puts "FAIL hold cells $hold, limit $hold_limit"
  puts "CELL CENSUS FAIL"
  exit 1
}
puts "PASS hold cells $hold, limit $hold_limit"
puts "CELL CENSUS PASS"
