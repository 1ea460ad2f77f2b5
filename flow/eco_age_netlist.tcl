# Netlist comparison and cone copy of the replay-age ECO

# Classify a cell by its master's name
proc cell_kind {master_name} {
  global db
  set master [$db findMaster $master_name]
  if {$master ne "NULL" && [$master isBlock]} {
    return seq
  }
  switch -regexp -- $master_name {
    {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} { return seq }
    {^TIEHI} { return tie1 }
    {^TIELO} { return tie0 }
    {^(BUF|HB[0-9])} { return buf }
    {^INV} { return inv }
    {^(TAPCELL|FILLER|DECAP)} { return physical }
  }
  return logic
}

# Strip drive strength and threshold flavour from a master's name
proc cell_function {master_name} {
  if {![regexp {^(.+?)x(p?[0-9]+)f?_ASAP7_75t_[A-Z]+$} $master_name -> function]} {
    return $master_name
  }
  return $function
}

# Direction of a master's pin, from the database's LEF
proc pin_direction {master_name pin} {
  global db pin_directions
  if {![info exists pin_directions($master_name,$pin)]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: master $master_name of the netlist is not in the database"
    }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    set pin_directions($master_name,$pin) [$mterm getIoType]
  }
  return $pin_directions($master_name,$pin)
}

# Read a BLIF netlist of yosys (write_blif -cname) into netlist(SIDE,...)
proc read_blif {side path} {
  global netlist
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set netlist($side,cells) {}
  set netlist($side,inputs) {}
  set netlist($side,outputs) {}
  set aliases {}
  set cell ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      .inputs { lappend netlist($side,inputs) {*}[lrange $words 1 end] }
      .outputs { lappend netlist($side,outputs) {*}[lrange $words 1 end] }
      .subckt {
        set cell [list [lindex $words 1] [lrange $words 2 end]]
      }
      .cname {
        set name [lindex $words 1]
        lassign $cell master connections
        lappend netlist($side,cells) $name
        set netlist($side,master,$name) $master
        foreach connection $connections {
          set split [string first = $connection]
          set pin [string range $connection 0 [expr {$split - 1}]]
          set net [string range $connection [expr {$split + 1}] end]
          set netlist($side,net,$name,$pin) $net
          lappend netlist($side,pins,$name) $pin
          if {[pin_direction $master $pin] eq "OUTPUT"} {
            set netlist($side,driver,$net) [list $name $pin]
          }
        }
      }
      .names {
        set names_net [lindex $words end]
        set netlist($side,driver,$names_net) [list const 0]
        if {[llength $words] != 2 && $names_net ne {$undef}} {
          error "eco: $path has logic in a .names statement: $line"
        }
      }
      .conn {
        lappend aliases [lrange $words 1 2]
      }
    }
  }
  foreach net $netlist($side,inputs) {
    set netlist($side,driver,$net) [list port $net]
  }
  # A .names cover of 1 ties its net high
  foreach {match net} [regexp -all -inline -line {^\.names (\S+)\n1$} $text] {
    set netlist($side,driver,$net) [list const 1]
  }
  # A joined pair of nets takes the driver of whichever side has one
  foreach pair $aliases {
    lassign $pair first second
    if {[info exists netlist($side,driver,$first)]} {
      set netlist($side,alias,$second) $first
    } else {
      set netlist($side,alias,$first) $second
    }
  }
  puts "eco: $side netlist has [llength $netlist($side,cells)] cells"
}

# Give a key a number that both netlists share
proc intern {key} {
  global key_ids id_keys
  if {![info exists key_ids($key)]} {
    set id [array size key_ids]
    set key_ids($key) $id
    set id_keys($id) $key
  }
  return $key_ids($key)
}

# Number a net by its structure down to ports, registers, macros and constants
# Buffers are transparent and inverter pairs cancel, so that two nets with one number
# compute the same function of the same register outputs.
proc net_id {side net} {
  global netlist net_ids id_keys
  while {[info exists netlist($side,alias,$net)]} {
    set net $netlist($side,alias,$net)
  }
  if {[info exists net_ids($side,$net)]} {
    if {$net_ids($side,$net) eq "pending"} {
      error "eco: combinational loop through $net in the $side netlist"
    }
    return $net_ids($side,$net)
  }
  if {![info exists netlist($side,driver,$net)]} {
    error "eco: net $net of the $side netlist has no driver"
  }
  set net_ids($side,$net) pending
  lassign $netlist($side,driver,$net) cell pin
  switch -- $cell {
    port { set id [intern [list port $pin]] }
    const { set id [intern [list const $pin]] }
    default {
      set master $netlist($side,master,$cell)
      switch -- [cell_kind $master] {
        seq { set id [intern [list seq $cell $pin]] }
        tie0 { set id [intern {const 0}] }
        tie1 { set id [intern {const 1}] }
        buf { set id [net_id $side $netlist($side,net,$cell,A)] }
        inv {
          set input [net_id $side $netlist($side,net,$cell,A)]
          set input_key $id_keys($input)
          if {[lindex $input_key 0] eq "inverse"} {
            set id [lindex $input_key 1]
          } else {
            set id [intern [list inverse $input]]
          }
        }
        default { set id [intern [logic_key $side $cell $pin]] }
      }
    }
  }
  set net_ids($side,$net) $id
  return $id
}

# Key of a logic gate: its function, and its inputs' numbers in pin order
# Inputs that the function treats alike are sorted, so that a swap of like pins keeps the key.
proc logic_key {side cell output} {
  global netlist db
  set master_name $netlist($side,master,$cell)
  set function [cell_function $master_name]
  set symmetric [regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]} $function]
  set groups [dict create]
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set group [expr {$symmetric ? "all" : [string index $pin 0]}]
    dict lappend groups $group [net_id $side $netlist($side,net,$cell,$pin)]
  }
  set key [list $function $output]
  foreach group [lsort [dict keys $groups]] {
    lappend key $group [lsort -integer [dict get $groups $group]]
  }
  return $key
}

# Name of a netlist cell in the database
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Depth of a net in gates from the registers and ports, buffers aside
proc net_depth {side net} {
  global netlist net_depths
  while {[info exists netlist($side,alias,$net)]} {
    set net $netlist($side,alias,$net)
  }
  if {[info exists net_depths($side,$net)]} {
    return $net_depths($side,$net)
  }
  lassign $netlist($side,driver,$net) cell pin
  set depth 0
  if {$cell ni {port const}} {
    set master $netlist($side,master,$cell)
    set kind [cell_kind $master]
    if {$kind in {logic inv buf}} {
      foreach input $netlist($side,pins,$cell) {
        if {[pin_direction $master $input] eq "INPUT"} {
          set depth [expr {max($depth, [net_depth $side $netlist($side,net,$cell,$input)])}]
        }
      }
      if {$kind ne "buf"} {
        incr depth
      }
    }
  }
  set net_depths($side,$net) $depth
  return $depth
}

# Simulation of both netlists on one set of random register and port values
# Each value is a word of sim_width bits, one bit per pattern, so that a gate is one expr.
set sim_width 4096
set sim_mask [expr {(1 << $sim_width) - 1}]
expr {srand(20261225)}

proc boundary_value {id} {
  global boundary_values sim_width
  if {![info exists boundary_values($id)]} {
    set value 0
    for {set bit 0} {$bit < $sim_width} {incr bit 30} {
      set value [expr {($value << 30) | int(rand() * 1073741824)}]
    }
    set boundary_values($id) [expr {$value & ((1 << $sim_width) - 1)}]
  }
  return $boundary_values($id)
}

# Build a simulation procedure from a master's Liberty function
proc gate_procedure {master_name output} {
  global gate_procedures
  if {[info exists gate_procedures($master_name,$output)]} {
    return $gate_procedures($master_name,$output)
  }
  set port [lindex [get_lib_pins -quiet */$master_name/$output] 0]
  if {$port eq ""} {
    error "eco: no Liberty pin $master_name/$output"
  }
  set function [$port function]
  if {$function eq ""} {
    error "eco: $master_name/$output has no function"
  }
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]
  set body [string map {* & + | ! ~} $body]
  set name sim_${master_name}_$output
  proc $name $inputs "expr {($body) & \$::sim_mask}"
  set gate_procedures($master_name,$output) [list $name $inputs]
  return $gate_procedures($master_name,$output)
}

proc net_value {side net} {
  global netlist net_values sim_mask
  while {[info exists netlist($side,alias,$net)]} {
    set net $netlist($side,alias,$net)
  }
  if {[info exists net_values($side,$net)]} {
    return $net_values($side,$net)
  }
  lassign $netlist($side,driver,$net) cell pin
  switch -- $cell {
    port { set value [boundary_value [net_id $side $net]] }
    const { set value [expr {$pin ? $sim_mask : 0}] }
    default {
      set master $netlist($side,master,$cell)
      switch -- [cell_kind $master] {
        seq { set value [boundary_value [net_id $side $net]] }
        tie0 { set value 0 }
        tie1 { set value $sim_mask }
        default {
          lassign [gate_procedure $master $pin] procedure inputs
          set arguments {}
          foreach input $inputs {
            lappend arguments [net_value $side $netlist($side,net,$cell,$input)]
          }
          set value [$procedure {*}$arguments]
        }
      }
    }
  }
  set net_values($side,$net) $value
  return $value
}

# Prove pairs of nets equal with yosys, each net a function of register and port values
# Each side's cones go into a module of their own, with every boundary an input named by its
# number, and each pair an output of both. Returns the pairs that equiv_simple proves.
proc prove_pairs {pairs path} {
  global netlist id_keys liberty
  set ports {}
  foreach {side index} {frozen 0 patched 1} {
    set stack {}
    foreach pair $pairs {
      lappend stack [lindex $pair $index]
    }
    set nets($side) [dict create]
    set cells($side) [dict create]
    set boundaries($side) [dict create]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      while {[info exists netlist($side,alias,$net)]} {
        set net $netlist($side,alias,$net)
      }
      if {[dict exists $nets($side) $net]} {
        continue
      }
      dict set nets($side) $net 1
      lassign $netlist($side,driver,$net) cell pin
      if {$cell ni {port const} && [cell_kind $netlist($side,master,$cell)] in {logic inv buf}} {
        dict set cells($side) $cell 1
        foreach input $netlist($side,pins,$cell) {
          if {[pin_direction $netlist($side,master,$cell) $input] eq "INPUT"} {
            lappend stack $netlist($side,net,$cell,$input)
          }
        }
      } else {
        set id [net_id $side $net]
        dict set boundaries($side) $net $id
        if {[lindex $id_keys($id) 0] ne "const"} {
          lappend ports b$id
        }
      }
    }
  }
  set ports [lsort -unique $ports]
  set outputs {}
  for {set number 0} {$number < [llength $pairs]} {incr number} {
    lappend outputs c$number
  }

  set file [open $path.v w]
  foreach {side module prefix index} {frozen gold f 0 patched gate p 1} {
    puts $file "module $module ([join [concat $ports $outputs] {, }]);"
    foreach port $ports {
      puts $file "  input $port;"
    }
    foreach output $outputs {
      puts $file "  output $output;"
    }
    dict for {net flag} $nets($side) {
      puts $file "  wire \\$prefix:$net ;"
    }
    dict for {net id} $boundaries($side) {
      set key $id_keys($id)
      if {[lindex $key 0] eq "const"} {
        puts $file "  assign \\$prefix:$net = 1'b[lindex $key 1];"
      } else {
        puts $file "  assign \\$prefix:$net = b$id;"
      }
    }
    dict for {cell flag} $cells($side) {
      set connections {}
      foreach pin $netlist($side,pins,$cell) {
        set net $netlist($side,net,$cell,$pin)
        while {[info exists netlist($side,alias,$net)]} {
          set net $netlist($side,alias,$net)
        }
        lappend connections ".${pin}(\\$prefix:$net )"
      }
      puts $file "  $netlist($side,master,$cell) \\$prefix:$cell ([join $connections {, }]);"
    }
    set number 0
    foreach pair $pairs {
      set net [lindex $pair $index]
      while {[info exists netlist($side,alias,$net)]} {
        set net $netlist($side,alias,$net)
      }
      puts $file "  assign c$number = \\$prefix:$net ;"
      incr number
    }
    puts $file "endmodule"
  }
  close $file

  # Read the logic cells' functions, flatten both modules and prove each output pair
  set script [open $path.ys w]
  foreach lib [lsearch -all -inline -not $liberty(SS) *_SEQ_*] {
    puts $script "read_liberty -overwrite $lib"
  }
  puts $script "read_verilog $path.v"
  puts $script "hierarchy -check"
  puts $script "flatten"
  puts $script "equiv_make gold gate equiv"
  puts $script "hierarchy -top equiv"
  puts $script "equiv_simple"
  puts $script "equiv_status"
  close $script
  exec yosys -q -l $path.log -s $path.ys > /dev/null 2>@1

  # Keep the pairs whose output is not listed as unproven
  set log [open $path.log]
  set text [read $log]
  close $log
  if {![regexp {Found (\d+) \$equiv cells} $text -> found] || $found != [llength $pairs]} {
    error "eco: the proof of [llength $pairs] pairs found no [llength $pairs] equivalences, see $path.log"
  }
  set unproven [dict create]
  foreach {match number} [regexp -all -inline -line {^\s*Unproven \$equiv .*\\c(\d+)_gold} $text] {
    dict set unproven $number 1
  }
  set proven {}
  set number 0
  foreach pair $pairs {
    if {![dict exists $unproven $number]} {
      lappend proven $pair
    }
    incr number
  }
  puts "eco: [llength $proven] of [llength $pairs] pairs proved equal"

  # Prove the proven pairs again on their own
  # equiv_make merges each pair, so a pair may be proved on the assumption of another that
  # fails. Only a run in which every pair holds proves them all.
  if {[llength $proven] > 0 && [llength $proven] < [llength $pairs]} {
    return [prove_pairs $proven $path]
  }
  return $proven
}
