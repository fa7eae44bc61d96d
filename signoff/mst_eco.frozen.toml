# Exceptions to the ECO's frozen base, written by flow/eco/eco_layout.tcl (make eco-frozen)
[frozen]
except = [
  # Base gates that the rewiring leaves without loads
  "_66627_",
  "_66720_",
  "_66902_",
  "_66934_",
  "_66963_",
  "_66974_",
  "_67166_",
  "_67169_",
  "_67173_",
  "_67174_",
  "_67176_",
  "_67177_",
  "_67178_",
  "_67180_",
  "_67181_",
  "_67182_",
  "_67183_",
  "_67184_",
  "_67185_",
  "_67186_",
  "_75386_",
  "_76323_",
  "_76327_",
  "_76344_",
  "_76345_",
  "_76366_",
  "_76367_",
  "place5478",
  # Base gates whose inputs the patch rewires, and the scan inputs that the flag flops take over
  "_66520_",
  "_66628_",
  "_66721_",
  "_66903_",
  "_66915_",
  "_66935_",
  "_66965_",
  "_66969_",
  "_66972_",
  "_66976_",
  "_66979_",
  "_66983_",
  "_66986_",
  "_67101_",
  "_67113_",
  "_67187_",
  "_73634_",
  "_74884_",
  "_74885_",
  "_75384_",
  "_75387_",
  "_75390_",
  "_75393_",
  "_76197_",
  "_76206_",
  "_76215_",
  "_76230_",
  "_76232_",
  "_76324_",
  "_76328_",
  "_76342_",
  "_76347_",
  "_76362_",
  "_79553_",
  "_79625_",
  "_80216_",
  "_80217_",
  "_80369_",
  "u_framer.fetch_kind[1]$_SDFFE_PN0P_",
  "u_framer.secondary_word_return[0]$_SDFF_PN0_",
  "u_ingress.secondary_write_data[44]$_SDFFE_PN0P_",
  "u_slot_allocator.avail[0]$_SDFF_PP0_",
  "u_slot_allocator.avail[11]$_SDFF_PP0_",
  "u_slot_allocator.avail[6]$_SDFF_PP0_",
  # Flag flops, on existing clock leaves
  "u_slot_allocator.underflow_hold[0]$_SDFF_PP0_",
  "u_slot_allocator.underflow_hold[1]$_SDFF_PP0_",
  "u_slot_allocator.underflow_hold[2]$_SDFF_PP0_",
  "u_slot_allocator.underflow_hold[3]$_SDFF_PP0_",
  # Gates of the patch
  "eco_cell_*",
  # Base cells that the timing repair resized, moved or buffered
  "u_slot_allocator.avail[22]$_SDFF_PP0_",
  # Buffers of the timing repair
  "hold10400",
]
