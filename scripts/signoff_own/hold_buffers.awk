# Hold buffer table from the lists of the timing sessions

FNR == 1 {
  row = FILENAME
  sub(/.*hold_buffers_/, "", row)
  sub(/\.txt$/, "", row)
}
$1 == "cell_area" && NF == 2 {
  if (cell_area != "" && $2 != cell_area) conflict = 1
  cell_area = $2
  header[row]++
  next
}
$1 == "inserted" && NF == 3 {
  if (inserted_count != "" && ($2 != inserted_count || $3 != inserted_area)) conflict = 1
  inserted_count = $2
  inserted_area = $3
  header[row]++
  next
}
$1 == "buffer" && NF == 5 {
  count[row]++
  area[row] += $4
  if (!($2 in union)) {
    union[$2] = 1
    union_count++
    union_area += $4
  }
  next
}
{
  unparsed++
  print "NOTE hold_buffers unparsed line in " FILENAME ": " $0
}
function share(value) {
  return cell_area > 0 ? 100 * value / cell_area : 0
}
END {
  total = split(rows, names, " ")
  for (i = 1; i <= total; i++) {
    if (header[names[i]] != 2) missing++
  }
  complete = !missing && !unparsed && !conflict && cell_area != ""

  printf "Hold buffers needed by mode and corner in %s\n", database
  printf "A buffer counts in a row where its worst hold slack, less its own delay, is negative.\n"
  printf "Each buffer is judged with the others in place, so a row is the least that hold needs.\n"
  printf "Standard-cell area %s um2, limit %s%% for the union.\n\n", cell_area == "" ? "unknown" : sprintf("%.0f", cell_area), limit
  printf "%-8s %-6s %8s %10s %8s\n", "mode", "corner", "buffers", "area_um2", "share_%"
  for (i = 1; i <= total; i++) {
    split(names[i], part, "_")
    if (header[names[i]] == 2) {
      printf "%-8s %-6s %8d %10.1f %8.2f\n", part[1], part[2], count[names[i]], area[names[i]], share(area[names[i]])
    } else {
      printf "%-8s %-6s %8s %10s %8s\n", part[1], part[2], "missing", "-", "-"
    }
  }
  if (complete) {
    printf "%-15s %8d %10.1f %8.2f\n", "union", union_count, union_area, share(union_area)
    printf "%-15s %8d %10.1f %8.2f\n", "inserted", inserted_count, inserted_area, share(inserted_area)
  } else {
    printf "%-15s %8s %10s %8s\n", "union", "-", "-", "-"
  }
  printf "\n"

  if (!complete) {
    printf "CHECK hold_buffers.union_pct FAIL %s %s\n", missing ? "missing" : "unread", limit
  } else {
    pct = sprintf("%.2f", share(union_area))
    printf "CHECK hold_buffers.union_pct %s %s %s\n", pct + 0 <= limit + 0 ? "PASS" : "FAIL", pct, limit
  }
}
