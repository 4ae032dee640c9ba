# Keep the first twelve macro clock pins of a sink table, as if two macros had
# lost their clocks, and every other line.
BEGIN {
  FS = "\t"
  OFS = "\t"
}

/^#/ {
  print
  next
}

$1 == "pin" {
  for (i = 1; i <= NF; i++) {
    column[$i] = i
  }
  print
  next
}

$column["kind"] == "macro" && ++macros > 12 {
  next
}

{
  print
}
