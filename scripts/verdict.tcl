# The notes, then at most 50 faults, then the verdict; exits 1 on a fault.
proc verdict {name notes faults} {
  foreach note $notes {
    puts "note: $note"
  }
  foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
  }
  if {[llength $faults]} {
    puts "$name FAILED: [llength $faults] faults"
    flush stdout
    exit 1
  }
  puts "$name PASSED"
}
