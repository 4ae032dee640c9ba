/^ *pin\(/ {
  inside = index($0, "pin(\"" pin "\")") > 0
}

inside && !depth && /^ *timing\(\) *\{/ {
  group = ""
}

inside && (depth || /^ *timing\(\) *\{/) {
  group = group $0 "\n"
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (!depth) {
    if (index(group, "timing_type : " type ";")) {
      dropped++
    } else {
      printf "%s", group
    }
  }
  next
}

{ print }

END {
  if (dropped != 1) {
    print "found " dropped + 0 " " type " groups on " pin ", not one" > "/dev/stderr"
    exit 1
  }
}
