# PATCH-POINT MARGIN
# The metal-only BW_HOLD change merges a bit into bit 1 of the response FIFO's write data and
# gates the conditions that the bandwidth estimates read, so these registers keep
# REPAIR_MARGIN of setup slack at ss. Their clock pins get that much more uncertainty for this
# repair alone, and setup repair then sizes and buffers only the gates ahead of them.
set margin_pins [get_pins $::env(REPAIR_MARGIN_PINS)]
if {[llength $margin_pins] == 0} {
  error "repair: no clock pin matches $::env(REPAIR_MARGIN_PINS)"
}
set margin_uncertainty [expr {$::env(REPAIR_UNCERTAINTY) + $::env(REPAIR_MARGIN)}]
set_clock_uncertainty -setup $margin_uncertainty $margin_pins
for {set round 0} {$round < 2} {incr round} {
  extract max
  set slack [worst_slack -max -corner slow]
  note [format "margin round %d: worst setup %.3f ns with %.2f ns of uncertainty at %d clock pins" \
    $round $slack $margin_uncertainty [llength $margin_pins]]
  if {$slack >= 0} {
    break
  }
  set before [cell_masters]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -sequence {size buffer swap} -skip_last_gasp -skip_size_down
  place_changed_cells $before
  global_route -end_incremental
  detailed_route -verbose 0
}
extract max
note [format "margin: worst setup %.3f ns with the extra uncertainty" [worst_slack -max -corner slow]]
unset_clock_uncertainty -setup $margin_pins
