// ============================================================================
// new_logic.sv
// ECO 3's new terms on existing nets
// ============================================================================

// Inputs are the D nets of the staging count and the reservation count in
// the base's netlist, which hold their next states with the reset applied.
module eco3_new_logic (
  input  logic [2:0] staging_count_next,
  input  logic [2:0] event_reserved_next,
  output logic       event_slot_free_next
);

  // Reservation allowed while at most one entry is claimed
  assign event_slot_free_next = ({1'b0, staging_count_next} + {1'b0, event_reserved_next}) < 4'd2;

endmodule
