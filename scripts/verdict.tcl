# ============================================================================
# verdict.tcl
# Item results and the verdict line of a check
# ============================================================================

set failures 0

proc result {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc verdict {title {figures ""}} {
  set text [expr {$figures eq "" ? "" : ": $figures"}]
  if {$::failures} {
    puts "$title FAIL$text ($::failures items failed)"
    exit 1
  }
  puts "$title PASS$text"
}
