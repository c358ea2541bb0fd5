// Scan shift testbench
module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int PATTERNS = 6;

  real period_ns = 10.0;
  int limit = 0;

  // Design ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  sutlej_hbu dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .reg_clk         (reg_clk),
    .reg_rst_n       (1'b1),
    .intake_valid    (1'b0),
    .intake_ready    (),
    .intake_data     ('0),
    .resume_valid    (),
    .resume_ready    (1'b0),
    .resume_data     (),
    .dispatch_valid  (),
    .dispatch_data   (),
    .dispatch_credit (1'b0),
    .verdict_valid   (1'b0),
    .verdict_ready   (),
    .verdict_data    ('0),
    .tex_in_valid    (1'b0),
    .tex_in_data     ('0),
    .tex_out_valid   (),
    .tex_out_data    (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chain state
  int length [CHAINS];
  bit inverted [CHAINS];
  bit broken [CHAINS];
  int mismatches [CHAINS][PATTERNS];
  int origin [CHAINS];
  string first_mismatch [CHAINS];

  function automatic string pattern_name(int pattern);
    case (pattern)
      0: return "zeros";
      1: return "ones";
      2: return "0011";
      3: return "walking one";
      4: return "walking zero";
      default: return "flush";
    endcase
  endfunction

  function automatic string polarity(bit inverting);
    if (inverting) return "inverted";
    return "true";
  endfunction

  // Shift one bit into every chain
  // The outputs are sampled before the rising edge, so a bit driven in cycle t
  // leaves a chain of L flops in cycle t + L.
  task automatic shift(input logic [16:0] bits, output logic [16:0] seen);
    scan_in = bits;
    #(period_ns / 4.0);
    seen = scan_out;
    #(period_ns / 4.0);
    clk = 1'b1;
    reg_clk = 1'b1;
    #(period_ns / 2.0);
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  // Pattern bit i of one chain
  // Each chain gets its own phase of the 0011 pattern and its own marker
  // position, so two chains that are swapped or joined do not look alike.
  function automatic bit pattern_bit(int pattern, int chain, int i);
    case (pattern)
      0: return 1'b0;
      1: return 1'b1;
      2: return 1'(((i + chain) >> 1) & 1);
      3: return i == chain + 1;
      4: return i != chain + 1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    logic [16:0] seen;
    logic [16:0] outputs_at_rest;
    int longest;
    int segment;
    int changes [CHAINS];

    if (!$value$plusargs("limit=%d", limit) || limit <= 0) begin
      $display("scan_shift: FAIL, no +limit on the chain length");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));

    // Flush zeros to find each chain's resting output
    $display("scan_shift: flushing zeros for %0d cycles", limit);
    for (int t = 0; t < limit; t++) shift('0, seen);
    outputs_at_rest = seen;

    // Send one marker down every chain and time its arrival
    // A working chain differs from its resting output in exactly one cycle.
    $display("scan_shift: timing a marker through each chain");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      changes[chain] = 0;
    end
    for (int t = 0; t <= limit + 1; t++) begin
      shift(t == 0 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] != outputs_at_rest[chain]) begin
          if (changes[chain] == 0) length[chain] = t;
          changes[chain]++;
        end
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = outputs_at_rest[chain];
      broken[chain] = 1'b1;
      if (changes[chain] == 0) begin
        $display("scan_shift: chain %0d simulated: no marker within %0d cycles", chain, limit + 1);
      end else if (changes[chain] > 1 || length[chain] == 0) begin
        $display("scan_shift: chain %0d simulated: scan_out left its flushed value in %0d cycles, first in cycle %0d",
                 chain, changes[chain], length[chain]);
      end else begin
        broken[chain] = 1'b0;
        if (length[chain] > longest) longest = length[chain];
      end
    end

    // Size the pattern segments
    // Each bit is computed when it is needed rather than kept in one queue per
    // chain, because Verilator 5.046 fills each queue of an array of queues with
    // the contents of the ones before it, which gave every chain the stream of
    // chain 0. A segment also holds every chain's walking one.
    segment = (longest > CHAINS ? longest : CHAINS) + 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      origin[chain] = -1;
      for (int pattern = 0; pattern < PATTERNS; pattern++) mismatches[chain][pattern] = 0;
    end

    // Shift and compare the patterns
    // SDFH has only QN, so a chain of odd length returns its input inverted.
    $display("scan_shift: shifting %0d patterns of %0d bits", PATTERNS, segment);
    for (int t = 0; t < PATTERNS * segment; t++) begin
      logic [16:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = pattern_bit(t / segment, chain, t % segment);
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        bit expected;
        if (broken[chain]) continue;
        source = t - length[chain];
        expected = (source >= 0 ? pattern_bit(source / segment, chain, source % segment) : 1'b0) ^ inverted[chain];

        // Tell the source chain from where its walking one arrives
        if (source / segment == 3 && (seen[chain] ^ inverted[chain]) && origin[chain] < 0)
          origin[chain] = source % segment - 1;
        if (seen[chain] !== expected) begin
          int pattern;
          pattern = source >= 0 ? source / segment : 0;
          if (first_mismatch[chain].len() == 0)
            first_mismatch[chain] = $sformatf("first at bit %0d of %s, %b for %b", source % segment,
                                              pattern_name(pattern), seen[chain], expected);
          mismatches[chain][pattern]++;
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int total;
      string source;
      if (broken[chain]) continue;
      total = 0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) total += mismatches[chain][pattern];
      source = origin[chain] < 0 ? "no walking one" : $sformatf("walking one from scan_in[%0d]", origin[chain]);
      $display("scan_shift: chain %0d simulated: %0d flops, %s, scan_out %s, %0d of %0d bits wrong", chain,
               length[chain], source, polarity(inverted[chain]), total, PATTERNS * segment);
      if (total != 0) $display("scan_shift: chain %0d mismatches %s", chain, first_mismatch[chain]);
    end
    $display("scan_shift: simulated %0d chains", CHAINS);
    $finish;
  end

endmodule
