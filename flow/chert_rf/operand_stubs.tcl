# each opnd_ port meets its lane pin on the die edge, where no buffer fits, so port
# buffering and repair leave these nets alone
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match opnd_* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
