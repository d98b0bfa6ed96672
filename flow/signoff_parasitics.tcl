# read_signoff_parasitics SPEF: parasitics as sign-off extracted them, on
# the routed database loaded by setup.tcl, with the clock tree taken as built
# The clock tree builder escapes the slash in names under a kept module,
# and sign-off's SPEF names them plainly, so they are renamed in memory
# first. That SPEF marks its divider as |, which OpenSTA takes on a
# database only when it is set before reading.
proc read_signoff_parasitics {spef} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
}
