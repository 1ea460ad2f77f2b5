# Room around the input port buffers

# Give each buffer that an input port drives four sites of room on either side, in global and
# detailed placement alike. In the slice's ir run S6 the worst VDD drop, 3.7 mV (0.53% against
# 0.5%), lay on the top row under the write data pins, where 65 input buffers that drive
# wires to two banks stood side by side on one rail between M5 straps 5 um apart.
proc pad_input_buffers {stage} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || \
        [[$port getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach term [[$port getNet] getITerms] {
      set inst [$term getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      }
    }
  }
  if {[llength $buffers] > 0} {
    set_placement_padding -instances [get_cells $buffers] -left 4 -right 4
  }
  puts "$stage: [llength $buffers] input port buffers padded"
}
