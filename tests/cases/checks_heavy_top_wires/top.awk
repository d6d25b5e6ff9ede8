# Every wire capacitance of the top a thousand times larger
/^\*CAP/ { section = "cap"; print; next }
/^\*(RES|END|CONN|D_NET)/ { section = "" }
$1 == "*D_NET" { $3 = $3 * 1000 }
section == "cap" && NF == 3 { $3 = $3 * 1000 }
{ print }
