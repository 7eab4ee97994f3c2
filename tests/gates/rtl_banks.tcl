# a gate_probe bound beside every clock_gate instance, with the registers that
# its gated clock drives
#   tclsh tests/gates/rtl_banks.tcl OUTPUT.sv RTL_FILE...
# a reset value is checked where the reset branch gives a fixed target a
# constant, and every other target of the branch is listed as not checked

proc fail {message} {
  puts stderr "rtl_banks: $message"
  exit 1
}

# tokens
proc tokenize {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  set pattern {\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|[0-9][0-9_]*|"[^"]*"|===|!==|<<<|>>>|<=|>=|==|!=|&&|\|\||<<|>>|\+\+|--|::|\+:|-:|'\{|\S}
  return [regexp -all -inline $pattern $text]
}

# index of the token that closes the bracket at start
proc closing {tokens start} {
  set depth 0
  set count [llength $tokens]
  for {set i $start} {$i < $count} {incr i} {
    switch -- [lindex $tokens $i] {
      ( - \[ - \{ - '\{ {incr depth}
      ) - \] - \} {
        incr depth -1
        if {$depth == 0} {return $i}
      }
    }
  }
  fail "unbalanced bracket from token $start"
}

# index of the end that closes the begin at start
proc block_end {tokens start} {
  set depth 0
  set count [llength $tokens]
  for {set i $start} {$i < $count} {incr i} {
    switch -- [lindex $tokens $i] {
      begin {incr depth}
      end {
        incr depth -1
        if {$depth == 0} {return $i}
      }
    }
  }
  fail "begin without end from token $start"
}

# first token at depth 0 from start that is one of stops
proc find_at_depth {tokens start stops} {
  set depth 0
  set count [llength $tokens]
  for {set i $start} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$depth == 0 && $token in $stops} {return $i}
    switch -- $token {
      ( - \[ - \{ - '\{ {incr depth}
      ) - \] - \} {incr depth -1}
    }
  }
  fail "no [join $stops { or }] after token $start"
}

# statements
# each parser returns the index after the statement and a node: {block LIST},
# {if CONDITION THEN ELSE}, {for VARIABLE FIRST LIMIT INCLUSIVE BODY},
# {multi LIST}, {assign OPERATOR LHS RHS} or {empty}
set declaration_words {logic bit int integer reg byte shortint longint automatic}

proc parse_statement {tokens i} {
  global declaration_words
  set token [lindex $tokens $i]
  switch -- $token {
    begin {
      set statements {}
      incr i
      if {[lindex $tokens $i] eq ":"} {incr i 2}
      while {[lindex $tokens $i] ne "end"} {
        lassign [parse_statement $tokens $i] i node
        lappend statements $node
      }
      incr i
      if {[lindex $tokens $i] eq ":"} {incr i 2}
      return [list $i [list block $statements]]
    }
    unique - priority - unique0 {
      return [parse_statement $tokens [expr {$i + 1}]]
    }
    if {
      set close [closing $tokens [expr {$i + 1}]]
      set condition [lrange $tokens [expr {$i + 2}] [expr {$close - 1}]]
      lassign [parse_statement $tokens [expr {$close + 1}]] i then
      set else {empty}
      if {[lindex $tokens $i] eq "else"} {
        lassign [parse_statement $tokens [expr {$i + 1}]] i else
      }
      return [list $i [list if $condition $then $else]]
    }
    case - casez - casex {
      set i [expr {[closing $tokens [expr {$i + 1}]] + 1}]
      set items {}
      while {[lindex $tokens $i] ne "endcase"} {
        if {[lindex $tokens $i] eq "default"} {
          incr i
          if {[lindex $tokens $i] eq ":"} {incr i}
        } else {
          set i [expr {[find_at_depth $tokens $i {:}] + 1}]
        }
        lassign [parse_statement $tokens $i] i node
        lappend items $node
      }
      return [list [expr {$i + 1}] [list multi $items]]
    }
    for {
      set close [closing $tokens [expr {$i + 1}]]
      set header [lrange $tokens [expr {$i + 2}] [expr {$close - 1}]]
      lassign [parse_statement $tokens [expr {$close + 1}]] i body
      # for (int v = FIRST; v < LIMIT; v++) is unrolled where its bounds are known
      set first_end [lsearch -exact $header ";"]
      set limit_end [lsearch -exact -start [expr {$first_end + 1}] $header ";"]
      set variable [lindex $header 1]
      if {[lindex $header 0] in {int genvar integer} && [lindex $header 2] eq "=" && $first_end > 0 && $limit_end > 0
          && [lindex $header [expr {$first_end + 1}]] eq $variable
          && [lindex $header [expr {$first_end + 2}]] in {< <=}
          && [lrange $header [expr {$limit_end + 1}] end] in [list [list $variable ++] [list ++ $variable]]} {
        set first [lrange $header 3 [expr {$first_end - 1}]]
        set limit [lrange $header [expr {$first_end + 3}] [expr {$limit_end - 1}]]
        set inclusive [expr {[lindex $header [expr {$first_end + 2}]] eq "<="}]
        return [list $i [list for $variable $first $limit $inclusive $body]]
      }
      return [list $i [list multi [list $body]]]
    }
    ; {
      return [list [expr {$i + 1}] {empty}]
    }
  }
  if {$token in $declaration_words} {
    return [list [expr {[find_at_depth $tokens $i {;}] + 1}] {empty}]
  }
  set operator_at [find_at_depth $tokens $i {<= = ;}]
  set operator [lindex $tokens $operator_at]
  if {$operator eq ";"} {
    fail "unparsed statement: [join [lrange $tokens $i $operator_at]]"
  }
  set end [find_at_depth $tokens [expr {$operator_at + 1}] {;}]
  set lhs [lrange $tokens $i [expr {$operator_at - 1}]]
  set rhs [lrange $tokens [expr {$operator_at + 1}] [expr {$end - 1}]]
  return [list [expr {$end + 1}] [list assign $operator $lhs $rhs]]
}

# registers assigned with <= anywhere in a node, each as the token list of
# its target: a select stays when it holds only constants and genvars
proc registers {node fixed} {
  set targets {}
  switch -- [lindex $node 0] {
    block - multi {
      foreach child [lindex $node 1] {
        lappend targets {*}[registers $child $fixed]
      }
    }
    if {
      lappend targets {*}[registers [lindex $node 2] $fixed] {*}[registers [lindex $node 3] $fixed]
    }
    for {
      foreach {variable value body} [unrolled $node] {
        if {$variable eq ""} {
          lappend targets {*}[registers $body $fixed]
          continue
        }
        foreach target [registers $body [concat $fixed [list $variable]]] {
          lappend targets [substitute $target $variable $value]
        }
      }
    }
    assign {
      if {[lindex $node 1] eq "<="} {
        lappend targets {*}[targets [lindex $node 2] $fixed]
      }
    }
  }
  return [lsort -unique $targets]
}

# a procedural loop as variable, value and body for each pass, or once with
# no variable where its bounds are not constant
proc unrolled {node} {
  global parameters
  lassign $node kind variable first limit inclusive body
  if {[catch {
    set from [evaluate $first $parameters]
    set to [expr {[evaluate $limit $parameters] + $inclusive}]
  }]} {
    return [list "" "" $body]
  }
  set passes {}
  for {set value $from} {$value < $to} {incr value} {
    lappend passes $variable $value $body
  }
  return $passes
}

proc substitute {tokens variable value} {
  set out {}
  foreach token $tokens {
    lappend out [expr {$token eq $variable ? $value : $token}]
  }
  return $out
}

proc targets {lhs fixed} {
  if {[lindex $lhs 0] eq "\{"} {
    set names {}
    foreach token [lrange $lhs 1 end-1] {
      if {[regexp {^[A-Za-z_]\w*$} $token]} {lappend names [list $token]}
    }
    return $names
  }
  set selects [lrange $lhs 1 end]
  foreach token $selects {
    if {[regexp {^[A-Za-z_]\w*$} $token] && $token ni $fixed} {
      return [list [lrange $lhs 0 0]]
    }
  }
  return [list $lhs]
}

# assignments of a reset branch whose target is fixed, and every target it touches
proc reset_assignments {node fixed} {
  set pairs {}
  set touched {}
  switch -- [lindex $node 0] {
    block {
      foreach child [lindex $node 1] {
        lassign [reset_assignments $child $fixed] child_pairs child_touched
        lappend pairs {*}$child_pairs
        lappend touched {*}$child_touched
      }
    }
    for {
      foreach {variable value body} [unrolled $node] {
        if {$variable eq ""} {
          lappend touched {*}[registers $body $fixed]
          continue
        }
        lassign [reset_assignments $body [concat $fixed [list $variable]]] child_pairs child_touched
        foreach {target expression} $child_pairs {
          lappend pairs [substitute $target $variable $value] [substitute $expression $variable $value]
        }
        foreach target $child_touched {
          lappend touched [substitute $target $variable $value]
        }
      }
    }
    multi - if {
      set touched [registers $node $fixed]
    }
    assign {
      set target [targets [lindex $node 2] $fixed]
      if {[lindex $node 1] eq "<=" && [llength $target] == 1 && [lindex $target 0] eq [lindex $node 2]} {
        lappend pairs [lindex $node 2] [lindex $node 3]
      }
      lappend touched {*}[registers $node $fixed]
    }
  }
  return [list $pairs $touched]
}

proc is_reset_condition {condition} {
  foreach token $condition {
    if {[regexp {^(rst\w*|\w*rst_n)$} $token]} {return 1}
  }
  return 0
}

proc is_constant {expression constants} {
  foreach token $expression {
    if {[regexp {^[A-Za-z_]\w*$} $token] && $token ni $constants} {return 0}
  }
  return 1
}

# names declared in a token range, for the scope of a generate block
proc declared_names {tokens first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    if {[lindex $tokens $i] ni {logic wire reg bit}} {continue}
    set end [find_at_depth $tokens $i {;}]
    set depth 0
    for {set j [expr {$i + 1}]} {$j < $end} {incr j} {
      set token [lindex $tokens $j]
      switch -- $token {
        \[ - ( - \{ {incr depth}
        \] - ) - \} {incr depth -1}
        default {
          set next [lindex $tokens [expr {$j + 1}]]
          if {$depth == 0 && [regexp {^[A-Za-z_]\w*$} $token] && $next in {; , = \[}} {
            lappend names $token
          }
        }
      }
    }
    set i $end
  }
  return $names
}

# a token list as text, in the scope of one iteration of nested generate
# loops: genvars replaced by their values, and a name declared in a loop
# prefixed with the path of that loop's block
proc render {tokens {values {}} {levels {}}} {
  set out {}
  set previous ""
  foreach token $tokens {
    if {[dict exists $values $token]} {
      set token [dict get $values $token]
    } elseif {$previous ne "."} {
      foreach level [lreverse $levels] {
        lassign $level prefix names
        if {$token in $names} {
          set token $prefix$token
          break
        }
      }
    }
    lappend out $token
    set previous $token
  }
  set text [join $out " "]
  regsub -all { ?([\[\]().,:']) ?} $text {\1} text
  regsub -all {,} $text {, } text
  return $text
}

proc evaluate {expression parameters} {
  set text [join $expression " "]
  dict for {name value} $parameters {
    regsub -all "\\m$name\\M" $text $value text
  }
  return [expr $text]
}

proc bound {expression parameters where} {
  if {[catch {evaluate $expression $parameters} value]} {
    fail "$where: cannot evaluate the generate bound [join $expression]"
  }
  return $value
}

# one file
proc scan_file {path} {
  set handle [open $path]
  set tokens [tokenize [read $handle]]
  close $handle
  set module_at [lsearch -exact $tokens module]
  if {$module_at < 0} {return {}}
  set module [lindex $tokens [expr {$module_at + 1}]]
  set count [llength $tokens]

  # constants, and parameter values for loop bounds
  global parameters
  set constants {}
  set parameters {}
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token in {parameter localparam}} {
      set equals [find_at_depth $tokens $i {= ; )}]
      if {[lindex $tokens $equals] eq "="} {
        set name [lindex $tokens [expr {$equals - 1}]]
        lappend constants $name
        set value_end [find_at_depth $tokens [expr {$equals + 1}] {; , )}]
        set value [lrange $tokens [expr {$equals + 1}] [expr {$value_end - 1}]]
        if {[catch {dict set parameters $name [evaluate $value $parameters]}]} {}
      }
    } elseif {$token eq "enum"} {
      set open [lsearch -exact -start $i $tokens "\{"]
      set close [closing $tokens $open]
      for {set j [expr {$open + 1}]} {$j < $close} {incr j} {
        if {[lindex $tokens [expr {$j - 1}]] in [list "\{" ","]} {lappend constants [lindex $tokens $j]}
      }
    }
  }

  # generate loops
  set loops {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $tokens $i] ne "for" || [lindex $tokens [expr {$i + 2}]] ne "genvar"} {continue}
    set close [closing $tokens [expr {$i + 1}]]
    set genvar [lindex $tokens [expr {$i + 3}]]
    set first_end [find_at_depth $tokens [expr {$i + 5}] {;}]
    set first [bound [lrange $tokens [expr {$i + 5}] [expr {$first_end - 1}]] $parameters $path]
    set limit_end [find_at_depth $tokens [expr {$first_end + 1}] {;}]
    set limit_expression [lrange $tokens [expr {$first_end + 1}] [expr {$limit_end - 1}]]
    if {[lindex $limit_expression 0] ne $genvar || [lindex $limit_expression 1] ni {< <=}} {
      fail "$path: generate loop on $genvar with an unhandled limit"
    }
    set limit [bound [lrange $limit_expression 2 end] $parameters $path]
    if {[lindex $limit_expression 1] eq "<="} {incr limit}
    if {[lindex $tokens [expr {$close + 1}]] ne "begin" || [lindex $tokens [expr {$close + 2}]] ne ":"} {
      fail "$path: generate loop on $genvar without a labelled block"
    }
    set label [lindex $tokens [expr {$close + 3}]]
    set end [block_end $tokens [expr {$close + 1}]]
    lappend loops [list $close $end $genvar $first $limit $label [declared_names $tokens $close $end]]
  }

  # gates, each with the generate loops around it, outermost first
  set gates {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $tokens $i] ne "clock_gate" || $i == $module_at + 1} {continue}
    set name [lindex $tokens [expr {$i + 1}]]
    set open [expr {$i + 2}]
    set close [closing $tokens $open]
    set ports {}
    for {set j [expr {$open + 1}]} {$j < $close} {incr j} {
      if {[lindex $tokens $j] eq "."} {
        set port_close [closing $tokens [expr {$j + 2}]]
        dict set ports [lindex $tokens [expr {$j + 1}]] [lrange $tokens [expr {$j + 3}] [expr {$port_close - 1}]]
        set j $port_close
      }
    }
    foreach port {clk enable test_enable gated_clk} {
      if {![dict exists $ports $port]} {fail "$path: $name has no $port connection"}
    }
    set chain {}
    foreach loop $loops {
      if {$i > [lindex $loop 0] && $i < [lindex $loop 1]} {lappend chain $loop}
    }
    lappend gates [list $name $ports [lsort -integer -index 0 $chain]]
  }

  # register blocks with their clock and the generate loops around them
  set blocks {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $tokens $i] ne "always_ff"} {continue}
    set close [closing $tokens [expr {$i + 2}]]
    set events [lrange $tokens [expr {$i + 3}] [expr {$close - 1}]]
    set clock_end [lsearch -exact $events or]
    if {$clock_end < 0} {set clock_end [llength $events]}
    set clock [lrange $events 1 [expr {$clock_end - 1}]]
    lassign [parse_statement $tokens [expr {$close + 1}]] next body
    set inside {}
    foreach loop $loops {
      if {$i > [lindex $loop 0] && $i < [lindex $loop 1]} {lappend inside [lindex $loop 0]}
    }
    lappend blocks [list $clock [expr {$clock_end < [llength $events]}] $body $inside]
    set i [expr {$next - 1}]
  }
  return [list $module $gates $blocks $constants]
}

# every iteration of a chain of loops, as a dict of genvar values and the
# prefix and declared names of each level
proc iterations {chain} {
  set result [list [list {} {} ""]]
  foreach loop $chain {
    lassign $loop start end genvar first limit label names
    set next {}
    foreach partial $result {
      lassign $partial values levels prefix
      for {set index $first} {$index < $limit} {incr index} {
        set level_prefix "$prefix$label\[$index\]."
        lappend next [list [dict merge $values [dict create $genvar $index]] \
                        [concat $levels [list [list $level_prefix $names]]] $level_prefix]
      }
    }
    set result $next
  }
  return $result
}

# output
lassign $argv output
set files [lrange $argv 1 end]
if {$output eq "" || [llength $files] == 0} {
  fail "usage: rtl_banks.tcl OUTPUT.sv RTL_FILE..."
}

set lines {}
set total_gates 0
set total_unchecked 0
set total_reset 0
foreach path $files {
  if {![file readable $path]} {fail "cannot read $path"}
  lassign [scan_file $path] module gates blocks constants
  foreach gate $gates {
    lassign $gate name ports chain
    set starts {}
    set genvars {}
    foreach loop $chain {
      lappend starts [lindex $loop 0]
      lappend genvars [lindex $loop 2]
    }
    set fixed [concat $constants $genvars]
    foreach iteration [iterations $chain] {
      lassign $iteration values levels prefix
      set gated [render [dict get $ports gated_clk] $values $levels]
      set bank {}
      set reset_terms {}
      set checks {}
      set unchecked {}
      set async 0
      foreach block $blocks {
        lassign $block clock has_async body inside
        # a block counts when every loop around it is also around the gate
        set outside 0
        foreach start $inside {
          if {$start ni $starts} {set outside 1}
        }
        if {$outside || [render $clock $values $levels] ne $gated} {continue}
        if {$has_async} {set async 1}
        foreach target [registers $body $fixed] {
          lappend bank [render $target $values $levels]
        }
        set first_statement $body
        while {[lindex $first_statement 0] eq "block" && [llength [lindex $first_statement 1]] > 0} {
          set first_statement [lindex [lindex $first_statement 1] 0]
        }
        if {[lindex $first_statement 0] ne "if" || ![is_reset_condition [lindex $first_statement 1]]} {continue}
        lappend reset_terms ([render [lindex $first_statement 1] $values $levels])
        lassign [reset_assignments [lindex $first_statement 2] $fixed] pairs touched
        set checked_targets {}
        foreach {target value} $pairs {
          if {[is_constant $value $fixed]} {
            set rendered [render $target $values $levels]
            lappend checks "($rendered == ([render $value $values $levels]))"
            lappend checked_targets $rendered
          }
        }
        foreach target $touched {
          set rendered [render $target $values $levels]
          if {$rendered ni $checked_targets} {lappend unchecked $rendered}
        }
      }
      set bank [lsort -unique $bank]
      set where "$module.$prefix$name"
      if {[llength $bank] == 0} {
        fail "$where drives no always_ff on $gated"
      }
      set clock_name [render [dict get $ports clk] $values $levels]
      set has_reset [expr {[llength $reset_terms] > 0 && !$async}]
      set widths {}
      foreach item $bank {
        lappend widths "\$bits($item)"
      }
      set instance "u_probe_[string map {u_gate_ {}} $name]"
      foreach value [dict values $values] {
        append instance "_$value"
      }
      lappend lines "bind $module gate_probe #("
      lappend lines "  .GATE(\"$prefix$name\"),"
      lappend lines "  .DOMAIN(\"$clock_name\"),"
      lappend lines "  .WIDTH([join $widths { + }]),"
      lappend lines "  .HAS_RESET(1'b$has_reset)"
      lappend lines ") $instance ("
      lappend lines "  .clk($prefix$name.clk),"
      lappend lines "  .enable($prefix$name.enable),"
      lappend lines "  .test_enable($prefix$name.test_enable),"
      lappend lines "  .gated_clk($prefix$name.gated_clk),"
      lappend lines "  .bank(\{>>\{[join $bank {, }]\}\}),"
      lappend lines "  .reset_term([expr {$has_reset ? [join $reset_terms { || }] : "1'b0"}]),"
      lappend lines "  .reset_match([expr {[llength $checks] ? [join $checks { && }] : "1'b1"}])"
      lappend lines ");"
      lappend lines ""
      set reset_text [expr {$async ? "asynchronous, not checked" : ($has_reset ? [join $reset_terms { || }] : "none")}]
      puts "gate $where $clock_name registers [llength $bank] reset $reset_text"
      if {$has_reset} {
        incr total_reset
        set unchecked [lsort -unique $unchecked]
        if {[llength $unchecked]} {
          puts "  reset value not checked: [join $unchecked {, }]"
          incr total_unchecked [llength $unchecked]
        }
      }
      incr total_gates
    }
  }
}

if {$total_gates == 0} {
  fail "no clock_gate instance in [llength $files] files"
}
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "// written by tests/gates/rtl_banks.tcl"
puts $handle [join $lines "\n"]
close $handle
puts "rtl_banks: $total_gates gates, $total_reset with a reset term, $total_unchecked reset targets not checked, written to $output"
