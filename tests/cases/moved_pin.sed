# bist_done moved two tracks along its edge, east or north
/^ *- bist_done /,/\(PLACED\|FIXED\) (/ s/\(PLACED\|FIXED\) ( @pin_x@ @pin_y@ )/\1 ( @moved_x@ @moved_y@ )/
