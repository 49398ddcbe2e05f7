# Feed points for the IR-drop analysis, printed as TOML for signoff/cpr.toml
# The chip feeds its M9 straps from bump rows 50 um apart, so each VDD and VSS strap of the
# block gets one point at each bump row that crosses it (25, 75 and 125 um up the die).
read_db $::env(CPR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y 25.0} {$y < $height} {set y [expr {$y + 50.0}]} {
        if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          lappend points [format {["M9", %.3f, %.1f]} $x $y]
        }
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
