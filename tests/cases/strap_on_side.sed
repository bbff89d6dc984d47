# the strap nearest a macro side inside the core, here the @side_edge@ side of @side_macro@, moved onto that side
/^SPECIALNETS/,/^END SPECIALNETS/ s/\(ROUTED\|NEW\) @strap_layer@ \([0-9]*\) + SHAPE STRIPE ( @strap_x@ @strap_y0@ ) ( @strap_x@ @strap_y1@ )/\1 @strap_layer@ \2 + SHAPE STRIPE ( @side_x@ @strap_y0@ ) ( @side_x@ @strap_y1@ )/
