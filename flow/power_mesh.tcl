# UPPER GRID
# M7 straps cross the tiles' M6 supply pins. The M8 and M9 mesh puts each rail on a 40 um pitch,
# the bump pitch. Its straps are 2.0 um wide, the widest the kit allows, for the delay-line macros
# beside the keep-out, whose nearest bump is missing. Via arrays get explicit cut pitches because
# the default ones break the deck's V6 and V8 spacing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
