// ============================================================================
// new_logic.sv
// ECO 2's new terms on existing nets
// ============================================================================

// Inputs are nets of the base's netlist. A register's output is its flop's
// QN, so it comes in inverted (suffix _n); a next state is the D net of a
// changed register in release 1.1. The CONTROL write, its complement, the
// core reset, the core read enable and the two halves of the address decode
// of CONTROL are the nets that already select scanner_enable's and the core
// read data's next states.
module eco2_new_logic (
  input  logic       control_write,
  input  logic       control_write_n,
  input  logic       core_reset,
  input  logic       core_read_enable,
  input  logic       control_address_low,
  input  logic       control_address_high,
  input  logic       held_wdata_1_n,
  input  logic       duplicate_events_off_n,
  input  logic       push_event_header_n,
  input  logic [3:0] event_type_n,
  input  logic       core_read_data_1_next,
  input  logic       reg_rdata_0_next,
  input  logic       reg_rdata_8_next,
  input  logic       core_request_n,
  input  logic       acknowledge_synced_n,
  output logic       duplicate_events_off_next,
  output logic       push_event_header_kept_n,
  output logic       core_read_data_1_next_new,
  output logic       reg_rdata_0_next_new
);

  logic duplicate_events_off;
  logic duplicate_type;

  assign duplicate_events_off = !duplicate_events_off_n;

  // Duplicate events off, loaded at a core write of CONTROL
  assign duplicate_events_off_next = !core_reset &&
                                     ((control_write && !held_wdata_1_n) ||
                                      (control_write_n && duplicate_events_off));

  // Event push taken back in S5
  assign duplicate_type           = (~event_type_n == 4'd6);
  assign push_event_header_kept_n = push_event_header_n || (duplicate_events_off && duplicate_type);

  // Read-back of CONTROL[1]
  assign core_read_data_1_next_new = core_read_data_1_next ||
                                     (core_read_enable && control_address_low && control_address_high &&
                                      duplicate_events_off);

  // ID bit 0 joins bit 8 at a register-domain read of the ID
  assign reg_rdata_0_next_new = reg_rdata_0_next || (reg_rdata_8_next && (core_request_n || acknowledge_synced_n));

endmodule
