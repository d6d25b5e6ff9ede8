# Table of the top's port arcs, Liberty view beside flat timing, from the
# sessions' outputs: port, kind, clock, corner, value (and the derated value
# on the Liberty side)

FNR == 1 { side = FILENAME ~ /arcs_liberty_/ ? "liberty" : "flat" }

NF == 0 { next }

{
  key = $1 " " $2 " (" $3 ") " $4
  if (side == "liberty") {
    if (NF != 6) { print "liberty_arcs: unparsed line in " FILENAME ": " $0; failed = 1; next }
    liberty[key] = $5
    derated[key] = $6
    order[++count] = key
  } else {
    if (NF != 5) { print "liberty_arcs: unparsed line in " FILENAME ": " $0; failed = 1; next }
    flat[key] = $5
  }
}

END {
  if (count == 0) { print "liberty_arcs: no arcs"; exit 1 }
  print "Port arcs of the top in ps: its Liberty view, the same with 5% on cell delays, and flat timing of both levels"
  printf "%-34s %-6s %8s %8s %8s %13s %13s\n", "arc", "corner", "Liberty", "derated", "flat", "Liberty-flat", "derated-flat"
  for (row = 1; row <= count; row++) {
    key = order[row]
    if (!(key in flat)) { print "liberty_arcs: no flat value for " key; failed = 1; continue }
    split(key, part, " ")
    printf "%-34s %-6s %8.1f %8.1f %8.1f %13.1f %13.1f\n", part[1] " " part[2] " " part[3], part[4], \
      liberty[key], derated[key], flat[key], liberty[key] - flat[key], derated[key] - flat[key]
    delete flat[key]
  }
  for (key in flat) { print "liberty_arcs: no Liberty value for " key; failed = 1 }
  exit failed
}
