/^    pin("trg_l1a")/,/^    }$/ {
  /setup_rising/,/values/ s/values("[-0-9.]*")/values("1.00000")/
}
