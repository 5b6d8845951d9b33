// ============================================================================
// new_logic.sv
// ECO 4's new terms on existing nets
// ============================================================================

// Inputs are nets of the base's netlist. The entry-free terms are the inputs
// of the acceptance gate other than the header push, which together hold
// "fewer than four entries claimed". The no-drain net is the complement of
// the staging drain, which already steps the staging's read pointer.
module eco4_new_logic (
  input  logic [2:0] entry_free_terms,
  input  logic       staging_drain_n,
  output logic       accept_enable
);

  // A free entry, or the one that drains in the cycle
  assign accept_enable = (&entry_free_terms) || !staging_drain_n;

endmodule
