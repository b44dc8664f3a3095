source $::env(FLOW_COMMON)/pdn.tcl

connect_supplies

# band: rails, M5 and M6 straps. M7 straps run over the whole block and are its supply pins
define_pdn_grid -name band -voltage_domains CORE -pins M7
add_rails band

# M5 and M7 straps in step with the lanes, so that a VDD and VSS pair of each runs down the
# middle of every channel and feeds the rails there
proc channel_offset {pitch pair_width} {
  set period [expr {$::env(LANE_WIDTH) + $::env(TOP_CHANNEL)}]
  if {abs($period / $pitch - round($period / $pitch)) > 1e-6} {
    utl::error FLW 945 "lane pitch $period um is no multiple of the strap pitch $pitch um"
  }
  return [expr {fmod($::env(LANE_WIDTH) + ($::env(TOP_CHANNEL) - $pair_width) / 2, $pitch)}]
}
add_pdn_stripe -grid band -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [channel_offset 5.4 0.312]

add_pdn_stripe -grid band -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 pairs every 5.4 um, each centred on a channel and so on the middle of every lane too, where the
# sign-off solver draws a lane's current. pdngen puts the first strap's centre at the offset, so the
# pair is placed by its width less one strap.
add_pdn_stripe -grid band -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset [channel_offset 5.4 1.024] \
  -extend_to_boundary
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}

# the default V6 arrays break the deck's cut spacing, so the cuts are spread
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch {0.08 0.08}

# lanes: the M7 straps land on each lane's M6 supply pins, and the band's straps stop short of its north pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells chert_lane -halo {0 0 0 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: a grid of their own. The kit's SRAMs block M1 to M4 and bring each supply out as M4 bars
# across the whole macro, so M5 straps cross every bar and M6 straps carry the current to the band's
# M7. Its halo is half the rows' halo, so that the band's M5 straps still reach the rail along the
# edge of the rows beside each macro.
set halo [expr {$::env(MACRO_ROWS_HALO_X) / 2}]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.08 0.08}
