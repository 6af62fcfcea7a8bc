set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 KEEP-OUTS
# Beside the spine strip, M5 carries the token buses straight through the channels between slices and
# through the north and south bands. The top's M5 straps therefore stay out of the columns, and out of
# the token buses' paths in the bands, but cover the rest of the bands, whose rows would otherwise hang
# on M1 rails fed from the strip. pdngen does not cut straps by region, so M5 obstructions stand there
# while it runs and are taken out again afterwards.
set ::top_pdn_keepouts {}
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set strip_x0 [$die xMax]
set strip_x1 [$die xMin]
set columns_y0 [$die yMax]
set columns_y1 [$die yMin]
set token_spans {}
set token_margin [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fpi_slice"} continue
  set box [$inst getBBox]
  if {[string match "u_slice_w*" [$inst getName]]} {
    set strip_x0 [expr {min($strip_x0, [$box xMax])}]
  } else {
    set strip_x1 [expr {max($strip_x1, [$box xMin])}]
  }
  set columns_y0 [expr {min($columns_y0, [$box yMin])}]
  set columns_y1 [expr {max($columns_y1, [$box yMax])}]
  set token_x0 [$die xMax]
  set token_x1 [$die xMin]
  foreach iterm [$inst getITerms] {
    if {![string match "tok_*" [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set token_x0 [expr {min($token_x0, [$pin xMin])}]
    set token_x1 [expr {max($token_x1, [$pin xMax])}]
  }
  if {$token_x0 >= $token_x1} {
    utl::error FLW 940 "[$inst getName] has no token pins."
  }
  lappend token_spans [expr {$token_x0 - $token_margin}] [expr {$token_x1 + $token_margin}]
}
foreach {x0 x1} [list [$die xMin] $strip_x0 $strip_x1 [$die xMax]] {
  lappend ::top_pdn_keepouts [odb::dbObstruction_create $block $m5 $x0 $columns_y0 $x1 $columns_y1]
}
foreach {x0 x1} $token_spans {
  foreach {y0 y1} [list [$die yMin] $columns_y0 $columns_y1 [$die yMax]] {
    lappend ::top_pdn_keepouts [odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1]
  }
}

# BUMP GRID
# Each rail has a bump every 50 um in both directions. VDD bumps sit a quarter pitch north-east of the die's
# centre and VSS bumps a quarter pitch south-west, so that both rails get the same number of bumps. The M8
# and M9 straps repeat every 6.25 um from the centre, VDD on it, so that a VDD strap runs through every VDD
# bump and a pair of VSS straps lies symmetrically under every VSS bump.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set strap_pitch 6.25
set strap_width 1.6

# pdngen counts a strap's offset from the core's edge to the strap's centre line.
proc first_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [first_offset $centre_y $core_y $strap_pitch] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [first_offset $centre_x $core_x $strap_pitch] -starts_with POWER

# BAND STRAPS
# Each band lies under an M8 strap of one rail only, so its own M5 straps could not reach the other. A
# pair of M6 straps runs along each band, across the strip, where the strip's M5 straps feed it. The
# pitch is the distance between the bands, so only the two pairs fall inside the core.
set band_width 0.288
set band_offset 0.5
set band_pitch [format %.3f [expr {($columns_y1 - [$core yMin]) / double($dbu)}]]
add_pdn_stripe -grid top -layer M6 -width $band_width -spacing [expr {1.0 - $band_width}] -pitch $band_pitch \
  -offset $band_offset -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cuts of the stacked vias are spread wider than pdngen's default, which breaks the V6 spacing rule, and
# V8 needs its own wider pitch for the same reason. A stack from an M5 strap to an M8 strap leaves a
# pad on M6 as tall as its column of cuts, and M6 may be at most 0.64 um wide, so each stack takes six
# rows of cuts (0.454 um).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
define_pdn_grid -name slices -macro -cells fpi_slice -voltage_domains CORE -halo {2.0 1.0 2.0 1.0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
