// Register port and registers
module hbu_regs #(
  parameter int NUM_BINS = 64
) (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [8:0]  slots_held,
  input  logic [6:0]  batches_in_flight,
  input  logic [6:0]  bins_in_use,
  input  logic [7:0]  credit_count,
  input  logic [6:0]  error_set,
  input  logic [31:0] bist_status,
  output logic [9:0]  age_limit,
  output logic        bist_start
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_AGE_LIMIT = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR = 8'h0C;
  localparam logic [7:0] ADDRESS_CREDITS = 8'h10;
  localparam logic [7:0] ADDRESS_BIST = 8'h14;
  localparam logic [31:0] ID_VALUE = {24'h484255, 8'(NUM_BINS)};

  // Port side on reg_clk
  logic        request_level;
  logic        ack_seen;
  logic        accept;
  logic        finish;
  logic        port_command_clk;
  logic        port_rdata_clk;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [9:0]  port_wdata;

  // Core side on clk
  logic        request_seen;
  logic        ack_level;
  logic        start;
  logic        command_valid;
  logic        core_enable;
  logic        core_clk;
  logic        command_clk;
  logic        read_clk;
  logic        age_clk;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [9:0]  command_wdata;
  logic        address_used;
  logic        address_writable;
  logic        address_error;
  logic        age_write;
  logic        error_write;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic [6:0]  error_flags;

  // Take a new request once the previous acknowledge has gone. No register has a
  // writable bit above 9, so the rest of the write data is not held.
  assign accept = reg_req & ~request_level & ~ack_seen & ~reg_rst;
  assign finish = request_level & ack_seen;

  hbu_clock_gate u_port_command_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_command_clk)
  );

  always_ff @(posedge port_command_clk) begin
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata[9:0];
  end

  // Raise the request level until the core answers
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_level <= accept | (request_level & ~ack_seen);
      reg_ack <= finish;
    end
  end

  hbu_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // Sample the held read data when the acknowledge arrives
  hbu_clock_gate u_port_rdata_gate (
    .clk         (reg_clk),
    .enable      (finish | reg_rst),
    .test_enable (scan_en),
    .gated_clk   (port_rdata_clk)
  );

  always_ff @(posedge port_rdata_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // Bring the request level into clk
  hbu_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  assign start = request_seen & ~ack_level & ~command_valid & ~rst;

  // Capture the held command
  hbu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= port_write;
    command_addr <= port_addr;
    command_wdata <= port_wdata;
  end

  // Clock the command and error flags only while they can change
  assign core_enable = start | command_valid | bist_start | (|error_set) | rst;

  hbu_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= start;
    end
  end

  // The acknowledge level has no core reset. It follows the request level alone,
  // so a core reset in mid-request can neither cut it short nor repeat the access.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      ack_level <= 1'b0;
    end else if (command_valid && !rst) begin
      ack_level <= 1'b1;
    end
  end

  // Decode the address
  always_comb begin
    address_used = 1'b1;
    address_writable = 1'b0;
    read_value = '0;
    case (command_addr)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_AGE_LIMIT: begin
        read_value = {22'b0, age_limit};
        address_writable = 1'b1;
      end
      ADDRESS_STATUS: begin
        read_value = {1'b0, bins_in_use, 1'b0, batches_in_flight, 7'b0, slots_held};
      end
      ADDRESS_ERROR: begin
        read_value = {25'b0, error_flags};
        address_writable = 1'b1;
      end
      ADDRESS_CREDITS: begin
        read_value = {24'b0, credit_count};
      end
      ADDRESS_BIST: begin
        read_value = bist_status;
        address_writable = 1'b1;
      end
      default: begin
        address_used = 1'b0;
      end
    endcase
  end

  assign address_error = command_valid & (~address_used | (command_write & ~address_writable));
  assign age_write = command_valid & command_write & (command_addr == ADDRESS_AGE_LIMIT);
  assign error_write = command_valid & command_write & (command_addr == ADDRESS_ERROR);

  // Hold the read value for the port side
  hbu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (command_valid & ~command_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

  // Age limit
  hbu_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (age_write | rst),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (rst) begin
      age_limit <= 10'd256;
    end else begin
      age_limit <= command_wdata[9:0];
    end
  end

  // Error flags, where a hardware set wins over a clear
  always_ff @(posedge core_clk) begin
    if (rst) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~(error_write ? command_wdata[6:0] : 7'b0)) | error_set | {address_error, 6'b0};
    end
  end

  // Memory test start
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= command_valid & command_write & (command_addr == ADDRESS_BIST) & command_wdata[0];
    end
  end

endmodule
