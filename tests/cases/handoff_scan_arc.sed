/^    pin("scan_in\[6\]")/,/^    }$/ {
  /setup_rising/,/values/ s/values("[-0-9.]*")/values("4.00000")/
}
