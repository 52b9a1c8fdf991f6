# Delay chains on the tester's inputs, ahead of the clock tree

# In shift mode the tester's inputs have a hold budget of 0 ns at the pins, while the core clock
# reaches the flops about 2.9 ns (slow corner) and 1.3 ns (fast corner) after its own pin. Run 14
# missed hold or removal there: scan_en -1.88 / -0.90 ns at 4,078 scan enables, rst_n -1.52 /
# -0.77 ns at the reset synchronizers, the scan inputs -2.89 / -1.30 ns at the chains' first flops
# and line_trig -0.90 ns at the synchronizer. A delay cell (sg13g2_dlygate4sd3_1) took 0.63 ns at
# the slow corner and 0.27 ns at the fast one in that run.
#
# Each input gets a chain of delay cells next to its pad where its functional paths leave room:
#   scan_en      5 cells; it is held at 0 in func and bist
#   rst_n        4 cells; its func paths kept 7.0 ns of recovery and max-delay slack
#   line_trig    3 cells; 7.3 ns of max-delay slack in func
# The chains are marked dont_touch, since the timing repair after the tree otherwise removes them.
# The scan inputs get none: a chain on the branch to a chain's first SCD pin also lengthens a
# functional path, since the cell library's SCD checks do not depend on SCE, and six cells broke
# the func max-delay bound from lane0_data[3] by 0.39 ns at the tree stage. Nor do chip_id and
# the lane inputs' functional branches, whose func setup kept only 1.05 and 0.78 ns in run 14.

# The flow sources this file inside a procedure, so what the procedures share is global.
set ::delay_master sg13g2_dlygate4sd3_1
set ::delay_count 0
set ::delay_cells {}
set block [ord::get_db_block]

# The point of the core nearest to a pin, where a chain starts
proc core_point {iterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# A chain of count delay cells in front of one load pin, or in front of every load of the pad
# when pin is empty. The first cell is inserted next to the loads, and each further one in front
# of the cell before it.
proc delay_chain {pad pin count label} {
  set block [ord::get_db_block]
  set pad_pin [[$block findInst $pad] findITerm p2c]
  set location [core_point $pad_pin]
  # insert_buffer appends a number to the names that it is given and returns the new cell
  for {set index 0} {$index < $count} {incr index} {
    set name shift_delay_${label}_$index
    if {$index == 0 && $pin eq ""} {
      set cell [insert_buffer -buffer_cell $::delay_master -net [[$pad_pin getNet] getName] \
                  -location $location -buffer_name $name -net_name ${name}_net]
    } else {
      set cell [insert_buffer -buffer_cell $::delay_master -load_pins $pin \
                  -location $location -buffer_name $name -net_name ${name}_net]
    }
    lappend ::delay_cells $cell
    set pin [get_full_name $cell]/A
    incr ::delay_count
  }
}

delay_chain u_pad_scan_en "" 5 scan_en
delay_chain u_pad_rst_n "" 4 rst_n
delay_chain u_pad_line_trig "" 3 line_trig

# A cell becomes dont_touch only once its chain is built, since a new cell cannot go in front of one
foreach cell $::delay_cells {
  set_dont_touch $cell
}
utl::info FLW 940 "Delay cells on the tester's inputs: $::delay_count."
