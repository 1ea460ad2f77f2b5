# Engine edge pin order

set engine_pin_layer M7
set engine_pin_pitch 0.256

# Return the north edge pins from west to east, as a list of groups {name pins}
# Each engine's group holds its request bits, its credit and its response bits, engine 0 in
# the west. The packet notice, which every engine reads, sits between engines 3 and 4.
proc engine_pin_groups {} {
  set groups {}
  foreach engine {0 1 2 3 notice 4 5 6 7} {
    if {$engine eq "notice"} {
      set pins [list eng_pkt_valid]
      foreach {bus width} {eng_pkt_desc 8 eng_pkt_length 16 eng_pkt_port 8 eng_pkt_time 24} {
        for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
          lappend pins "$bus\[$bit\]"
        }
      }
      lappend groups [list "packet notice" $pins]
      continue
    }
    set pins {}
    foreach {bus width} {eng_req_valid 1 eng_req_bind 1 eng_req_tag 4 eng_req_offset 16
                         eng_req_size 2 eng_req_credit 1 eng_rsp_valid 1 eng_rsp_error 1
                         eng_rsp_tag 4 eng_rsp_data 32} {
      for {set bit [expr {$width * ($engine + 1) - 1}]} {$bit >= $width * $engine} {incr bit -1} {
        lappend pins "$bus\[$bit\]"
      }
    }
    lappend groups [list "engine $engine" $pins]
  }
  return $groups
}
