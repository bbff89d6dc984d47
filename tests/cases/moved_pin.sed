# bist_done moved two tracks along its edge, east or north
/^ *- bist_done /,/PLACED/ s/PLACED ( @pin_x@ @pin_y@ )/PLACED ( @moved_x@ @moved_y@ )/
