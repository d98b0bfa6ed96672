# Port budgets over sign-off's registers, in a plain sta session
#
# The project's SDCs source sign-off's arrival procedures (sdc.tcl): each
# port budget counts from the register whose clock arrival lies nearest
# the mean over the registers. That mean leaves out the clock pins of every
# block, which the procedures find in the database. A plain sta session
# has no database, so there the SRAM macros' clock pins, and at the top the
# slice views', joined the mean, and another register could become the
# reference of every port budget.
#
# read_budget_sdc SDC COPY BLOCKS ?DROP? sources the procedures first,
# leaves out the clock pins of the cells named in BLOCKS and of the
# instances whose names match a pattern in DROP, and reads the SDC from a
# copy without its own source line, written to COPY. Every name in BLOCKS
# must be a cell of the session's libraries.
namespace eval ::budget_registers {
  variable blocks {}
  variable drop {}
}

proc read_budget_sdc {sdc copy blocks {drop {}}} {
  foreach name $blocks {
    if {![llength [get_lib_cells -quiet */$name]]} {
      error "read_budget_sdc: no library of the session has the block $name"
    }
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^source (\S+/sdc\.tcl)$} $text line script]} {
    error "$sdc sources no arrival procedures"
  }
  uplevel #0 [list source $script]
  set ::budget_registers::blocks $blocks
  set ::budget_registers::drop $drop
  if {[info commands ::clock_arrival::all_latencies] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  }
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [::clock_arrival::all_latencies [concat $skip $::budget_registers::blocks]]
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        foreach pattern $::budget_registers::drop {
          if {[string match $pattern $name]} {
            dict unset found $clock $pin
            break
          }
        }
      }
    }
    return $found
  }
  set file [open $copy w]
  puts -nonewline $file [string map [list $line "# $line"] $text]
  close $file
  uplevel #0 [list read_sdc $copy]
}

# The registers that the session's port budgets count from, for the logs
proc budget_reference_pins {} {
  set labels {}
  foreach key [array names ::clock_arrival::chosen] {
    lappend labels [lindex [split $key ,] 1]
  }
  return [lsort -unique $labels]
}
