// ============================================================================
// reset_x_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ==========================================================================
  // Run length
  // ==========================================================================

  // Reset pins are low from time 0. The synchronizer and the registers behind
  // it act at the third edge of each clock, so checks start after edge 3.
  localparam int RESET_EDGES        = 3;
  localparam int CORE_RESET_CYCLES  = 40;
  localparam int REG_RESET_CYCLES   = 5;
  localparam int CORE_CYCLES        = 9000;
  localparam int SHOWN_ERRORS       = 10;

  // Short timeouts, so that the scanner commits aborts within the run
  localparam logic [31:0] TICK_CYCLES = 32'd1024;
  localparam logic [31:0] E_D_TOV     = 32'd1;
  localparam logic [31:0] R_A_TOV     = 32'd2;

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
  logic         cmd_ready;
  logic [1:0]   cmd_opcode;
  logic [1:0]   cmd_port;
  logic [15:0]  cmd_exchange_id;
  logic         verdict_valid;
  logic [1:0]   verdict_code;
  logic [2:0]   verdict_reason;
  logic [1:0]   verdict_port;
  logic [11:0]  verdict_buf_tag;
  logic         action_valid;
  logic         action_ready;
  logic [255:0] action_data;
  logic         event_valid;
  logic         event_ready;
  logic [63:0]  event_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.31;
    forever #5.0 reg_clk = ~reg_clk;
  end

  int core_edges;
  int reg_edges;

  initial begin
    core_edges = 0;
    reg_edges  = 0;
  end

  always @(posedge clk)     core_edges <= core_edges + 1;
  always @(posedge reg_clk) reg_edges  <= reg_edges + 1;

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int errors;
  int core_checked;
  int reg_checked;
  int verdicts;
  int actions;
  int events;
  int acks;

  initial begin
    errors       = 0;
    core_checked = 0;
    reg_checked  = 0;
    verdicts     = 0;
    actions      = 0;
    events       = 0;
    acks         = 0;
  end

  task automatic fault(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $error("reset_x: %s", text);
    end
  endtask

  // Outputs are registered, so the falling edge sees them settled
  always @(negedge clk) begin
    if (core_edges > RESET_EDGES) begin
      core_checked++;
      if ($isunknown(cmd_ready))     fault($sformatf("cmd_ready is %b at core edge %0d", cmd_ready, core_edges));
      if ($isunknown(verdict_valid)) fault($sformatf("verdict_valid is %b at core edge %0d", verdict_valid, core_edges));
      if ($isunknown(action_valid))  fault($sformatf("action_valid is %b at core edge %0d", action_valid, core_edges));
      if ($isunknown(event_valid))   fault($sformatf("event_valid is %b at core edge %0d", event_valid, core_edges));
      if ($isunknown(scan_out))      fault($sformatf("scan_out is %b at core edge %0d", scan_out, core_edges));

      if (verdict_valid === 1'b0 && {verdict_code, verdict_reason, verdict_port, verdict_buf_tag} !== '0) begin
        fault($sformatf("verdict data is %b without verdict_valid at core edge %0d",
                        {verdict_code, verdict_reason, verdict_port, verdict_buf_tag}, core_edges));
      end
      if (verdict_valid === 1'b1) begin
        verdicts++;
        if ($isunknown({verdict_code, verdict_reason, verdict_port, verdict_buf_tag})) begin
          fault($sformatf("verdict data is %b at core edge %0d",
                          {verdict_code, verdict_reason, verdict_port, verdict_buf_tag}, core_edges));
        end
      end

      if (action_valid === 1'b0 && action_data !== '0) begin
        fault($sformatf("action_data is %h without action_valid at core edge %0d", action_data, core_edges));
      end
      if (action_valid === 1'b1) begin
        if (action_ready) actions++;
        if ($isunknown(action_data)) fault($sformatf("action_data is %h at core edge %0d", action_data, core_edges));
      end

      if (event_valid === 1'b0 && event_data !== '0) begin
        fault($sformatf("event_data is %h without event_valid at core edge %0d", event_data, core_edges));
      end
      if (event_valid === 1'b1) begin
        if (event_ready) events++;
        if ($isunknown(event_data)) fault($sformatf("event_data is %h at core edge %0d", event_data, core_edges));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges > RESET_EDGES) begin
      reg_checked++;
      if ($isunknown(reg_ack)) fault($sformatf("reg_ack is %b at register edge %0d", reg_ack, reg_edges));
      if (reg_ack === 1'b0 && reg_rdata !== '0) begin
        fault($sformatf("reg_rdata is %h without reg_ack at register edge %0d", reg_rdata, reg_edges));
      end
      if (reg_ack === 1'b1) begin
        acks++;
        if ($isunknown(reg_rdata)) fault($sformatf("reg_rdata is %h at register edge %0d", reg_rdata, reg_edges));
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  initial begin
    wait (core_edges == CORE_RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    wait (reg_edges == REG_RESET_CYCLES);
    @(negedge reg_clk) reg_rst_n = 1'b1;
  end

  // ==========================================================================
  // Headers
  // ==========================================================================

  // Headers run through the reset and the sweep. Most belong to the sixteen
  // exchanges that the commands open, and skip now and then to leave gaps.
  logic [15:0] seq_cnt [16];

  initial begin
    for (int index = 0; index < 16; index++) seq_cnt[index] = '0;
    hdr_valid   = 1'b0;
    hdr_port    = '0;
    hdr_buf_tag = '0;
    hdr_crc_ok  = 1'b1;
    hdr_data    = '0;
    forever begin
      @(negedge clk);
      hdr_valid = ($urandom_range(3) != 0);
      if (hdr_valid) begin
        automatic int          index    = $urandom_range(15);
        automatic logic [7:0]  r_ctl;
        automatic logic [15:0] local_id = 16'(index);
        automatic logic        context_bit = $urandom_range(1);
        case ($urandom_range(15))
          0:       r_ctl = 8'h84;
          1:       r_ctl = 8'h23;
          2:       r_ctl = 8'hC0;
          default: r_ctl = 8'h01;
        endcase
        seq_cnt[index] += ($urandom_range(7) == 0) ? 16'd2 : 16'd1;
        hdr_port    = 2'(index);
        hdr_buf_tag = 12'($urandom);
        hdr_crc_ok  = ($urandom_range(31) != 0);
        hdr_data    = '0;
        hdr_data[191:184] = r_ctl;
        hdr_data[119]     = context_bit;
        hdr_data[95:88]   = 8'(index / 8);
        hdr_data[79:64]   = seq_cnt[index];
        hdr_data[63:48]   = context_bit ? local_id : 16'($urandom);
        hdr_data[47:32]   = context_bit ? 16'($urandom) : local_id;
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  initial begin
    cmd_valid       = 1'b0;
    cmd_opcode      = '0;
    cmd_port        = '0;
    cmd_exchange_id = '0;
    wait (rst_n === 1'b1);

    for (int index = 0; index < 16; index++) begin
      @(negedge clk);
      cmd_valid       = 1'b1;
      cmd_opcode      = 2'd1;
      cmd_port        = 2'(index);
      cmd_exchange_id = 16'(index);
      do @(posedge clk); while (cmd_ready !== 1'b1);
    end
    @(negedge clk) cmd_valid = 1'b0;

    repeat (3000) @(negedge clk);
    for (int index = 0; index < 4; index++) begin
      @(negedge clk);
      cmd_valid       = 1'b1;
      cmd_opcode      = 2'd3;
      cmd_port        = 2'(index);
      cmd_exchange_id = 16'(index);
      do @(posedge clk); while (cmd_ready !== 1'b1);
    end
    @(negedge clk) cmd_valid = 1'b0;
  end

  // ==========================================================================
  // Queue readers
  // ==========================================================================

  initial begin
    action_ready = 1'b0;
    event_ready  = 1'b0;
    forever begin
      @(negedge clk);
      action_ready = ($urandom_range(3) != 0);
      event_ready  = ($urandom_range(3) != 0);
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  // Identifier and status during the sweep, then the configuration and the
  // counters once the core answers.
  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    wait (reg_rst_n === 1'b1);
    access(1'b0, 8'h00, '0);
    access(1'b0, 8'h01, '0);
    access(1'b1, 8'h11, TICK_CYCLES);
    access(1'b1, 8'h12, E_D_TOV);
    access(1'b1, 8'h13, R_A_TOV);
    forever begin
      access(1'b0, 8'h01, '0);
      access(1'b0, 8'h15, '0);
      access(1'b0, 8'h16, '0);
      access(1'b0, 8'h20, '0);
      access(1'b0, 8'h24, '0);
      access(1'b0, 8'h27, '0);
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    wait (core_edges == CORE_CYCLES);
    $display("reset_x: %0d core cycles and %0d register cycles checked", core_checked, reg_checked);
    $display("reset_x: %0d verdicts, %0d actions, %0d events, %0d register acknowledges",
             verdicts, actions, events, acks);
    if (core_checked == 0 || reg_checked == 0 || verdicts == 0 || acks == 0) begin
      $error("reset_x: FAIL, the run reached no output");
    end else if (errors != 0) begin
      $error("reset_x: FAIL, %0d unknown or nonzero outputs", errors);
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
