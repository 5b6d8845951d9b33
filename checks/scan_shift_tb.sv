// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  MAX_LENGTH   = 500;
  localparam int  PATTERN_BITS = 96;
  localparam real PERIOD_NS    = 10.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         hdr_valid;
  logic [1:0]   hdr_port;
  logic [11:0]  hdr_buf_tag;
  logic         hdr_crc_ok;
  logic [191:0] hdr_data;
  logic         cmd_valid;
  wire          cmd_ready;
  logic [1:0]   cmd_opcode;
  logic [1:0]   cmd_port;
  logic [15:0]  cmd_exchange_id;
  wire          verdict_valid;
  wire  [1:0]   verdict_code;
  wire  [2:0]   verdict_reason;
  wire  [1:0]   verdict_port;
  wire  [11:0]  verdict_buf_tag;
  wire          action_valid;
  logic         action_ready;
  wire  [255:0] action_data;
  wire          event_valid;
  logic         event_ready;
  wire  [63:0]  event_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  recovery_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .hdr_valid       (hdr_valid),
    .hdr_port        (hdr_port),
    .hdr_buf_tag     (hdr_buf_tag),
    .hdr_crc_ok      (hdr_crc_ok),
    .hdr_data        (hdr_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_opcode      (cmd_opcode),
    .cmd_port        (cmd_port),
    .cmd_exchange_id (cmd_exchange_id),
    .verdict_valid   (verdict_valid),
    .verdict_code    (verdict_code),
    .verdict_reason  (verdict_reason),
    .verdict_port    (verdict_port),
    .verdict_buf_tag (verdict_buf_tag),
    .action_valid    (action_valid),
    .action_ready    (action_ready),
    .action_data     (action_data),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_data      (event_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Chain list
  // ==========================================================================

  // A chain line reads "chain INDEX CLOCK LENGTH [INVERSIONS]". Without the
  // last field the inversions come from the file's own note that every flop
  // inverts (QN drives the next SI).
  bit    listed     [CHAINS];
  int    length     [CHAINS];
  int    inversions [CHAINS];
  int    members    [CHAINS];
  string clock_name [CHAINS];

  task automatic read_chains(input string path);
    int     file;
    int     line_number;
    int     current;
    int     fields;
    int     index;
    int     count;
    int     inverted;
    int     position;
    bit     every_flop_inverts;
    string  line;
    string  word;
    string  name;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot open chain list '%s'", path);
    line_number        = 0;
    current            = -1;
    every_flop_inverts = 1'b0;
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() > 0 && line[line.len()-1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if (line[0] == "#") begin
        for (int start = 0; start + 18 <= line.len(); start++) begin
          if (line.substr(start, start + 17) == "every flop inverts") every_flop_inverts = 1'b1;
        end
        continue;
      end
      if (line.substr(0, 5) == "chain ") begin
        fields = $sscanf(line, "chain %d %s %d %d", index, word, count, inverted);
        if (fields < 3 || index < 0 || index >= CHAINS || listed[index]) begin
          $fatal(1, "scan_shift: %s line %0d: cannot read '%s'", path, line_number, line);
        end
        if (fields == 3) begin
          if (!every_flop_inverts) $fatal(1, "scan_shift: %s gives no inversion count for chain %0d", path, index);
          inverted = count;
        end
        listed[index]     = 1'b1;
        length[index]     = count;
        inversions[index] = inverted;
        clock_name[index] = word;
        current           = index;
        continue;
      end
      fields = $sscanf(line, "%d %s", position, name);
      if (fields != 2 || current < 0 || position != members[current] + 1) begin
        $fatal(1, "scan_shift: %s line %0d: cannot read '%s'", path, line_number, line);
      end
      members[current]++;
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] && (members[chain] != length[chain] || length[chain] < 1 || length[chain] > MAX_LENGTH)) begin
        $fatal(1, "scan_shift: chain %0d lists %0d flops against a length of %0d", chain, members[chain], length[chain]);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
  end

  // Both domains shift on one waveform, since each chain keeps to one clock.
  always #(PERIOD_NS / 2.0) clk     = ~clk;
  always #(PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int compared   [CHAINS];
  int mismatched [CHAINS];
  int unknown    [CHAINS];

  initial begin
    string path;
    int    cycles;
    int    chains;
    int    failed;
    logic  expected;

    rst_n           = 1'b1;
    reg_rst_n       = 1'b1;
    hdr_valid       = 1'b0;
    hdr_port        = '0;
    hdr_buf_tag     = '0;
    hdr_crc_ok      = 1'b0;
    hdr_data        = '0;
    cmd_valid       = 1'b0;
    cmd_opcode      = '0;
    cmd_port        = '0;
    cmd_exchange_id = '0;
    action_ready    = 1'b0;
    event_ready     = 1'b0;
    reg_req         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = '0;
    reg_wdata       = '0;
    scan_en         = 1'b1;
    test_mode       = 1'b1;
    scan_in         = '0;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE given");
    read_chains(path);

    cycles = 0;
    chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) continue;
      chains++;
      if (length[chain] + PATTERN_BITS > cycles) cycles = length[chain] + PATTERN_BITS;
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
    if (chains == 0) $fatal(1, "scan_shift: %s lists no chain", path);

    // Bit k enters before edge k + 1 and leaves after edge k + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!listed[chain]) continue;
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ 1'(inversions[chain] % 2);
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatched[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) continue;
      if (mismatched[chain] != 0 || unknown[chain] != 0 || compared[chain] < PATTERN_BITS) begin
        failed++;
        $error("scan_shift: chain %0d %s %0d flops, %0d inversions: %0d of %0d bits wrong, %0d unknown, FAIL",
               chain, clock_name[chain], length[chain], inversions[chain], mismatched[chain], compared[chain], unknown[chain]);
      end else begin
        $display("scan_shift: chain %0d %s %0d flops, %0d inversions: %0d bits shifted through, PASS",
                 chain, clock_name[chain], length[chain], inversions[chain], compared[chain]);
      end
    end

    if (failed != 0) begin
      $error("scan_shift: FAIL (%0d of %0d chains)", failed, chains);
    end else begin
      $display("scan_shift: PASS (%0d chains)", chains);
    end
    $finish;
  end

endmodule
