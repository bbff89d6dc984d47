# bist_done moved two tracks east of where release 1.0 put it
/^ *- bist_done /,/PLACED/ s/PLACED ( 351840 360 )/PLACED ( 352800 360 )/
