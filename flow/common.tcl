# Procedures shared by the own checks and the document generators
# open_block calls the script's own fail and finish when a database cannot
# be read.

proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
    finish
  }
  return [list $db [[$db getChip] getBlock]]
}

# Text of a generated table into a document, between its marker lines;
# returns 0 when the document has no such markers
proc write_between_markers {doc begin end body} {
  set channel [open $doc]
  set text [read $channel]
  close $channel
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    return 0
  }
  set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n$body\n\n[string range $text $last end]"
  set channel [open $doc w]
  puts -nonewline $channel $text
  close $channel
  return 1
}
