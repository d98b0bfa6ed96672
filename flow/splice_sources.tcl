# Replace the lines between "# feed points: begin" and "# feed points: end" in a sign-off configuration
proc splice_sources {path lines} {
  set file [open $path]
  set text [read $file]
  close $file
  set begin "# feed points: begin"
  set end "# feed points: end"
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    error "$path has no feed point markers"
  }
  set text "[string range $text 0 [expr {$first + [string length $begin]}]][join $lines \n]\n[string range $text $last end]"
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
