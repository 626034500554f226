# Copies a SPEF without its first net that has a driver and a load (the self-tests of the flat
# timing and of the views check), and prints that net's name on standard error.
# Usage: awk -f scripts/spef_drop_net.awk IN.spef > OUT.spef 2> DROPPED_NAME
/^\*NAME_MAP/ { naming = 1 }
/^\*PORTS/ { naming = 0 }
naming && /^\*[0-9]+ / { names[$1] = $2 }
/^\*D_NET / { if (held != "") { flush() }; held = $0 "\n"; inside = 1; next }
inside { held = held $0 "\n"; if ($1 == "*I" && $3 == "O") driver = 1; if ($1 == "*I" && $3 == "I") load = 1
         if ($1 == "*END") { flush() }; next }
{ print }
function flush() {
  if (!dropped && driver && load) { dropped = 1; split(held, first, "\n"); split(first[1], words, " "); print names[words[2]] > "/dev/stderr" }
  else { printf "%s", held }
  held = ""; inside = 0; driver = 0; load = 0
}
