/^ *- VDD + NET VDD /,/^ *- VSS + NET VSS /{
  /^ *+ PORT/{x;s/$/p/;x}
  /^ *+ \(PORT\|LAYER\|FIXED\|PLACED\)/{x;/pp/{x;/;$/{s/.*/      ;/;b};d};x}
}
