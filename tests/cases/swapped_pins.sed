# bist_done and the pin beside it on its edge change places
/^ *- bist_done /,/\(PLACED\|FIXED\) (/ s/\(PLACED\|FIXED\) ( @pin_x@ @pin_y@ )/\1 ( @neighbour_x@ @neighbour_y@ )/
/^ *- @neighbour@ /,/\(PLACED\|FIXED\) (/ s/\(PLACED\|FIXED\) ( @neighbour_x@ @neighbour_y@ )/\1 ( @pin_x@ @pin_y@ )/
