// Sutlej-HBU bench payloads
package hbu_tb_pkg;

  // Sizes and documented values
  localparam int POOL_SIZE = 512;
  localparam int SLOTS = 256;
  localparam int BATCH_IDS = 64;
  localparam int MAX_LANES = 32;
  localparam int DOCUMENTED_BINS = 32;
  localparam logic [23:0] ID_PREFIX = 24'h484255;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ERROR = 8'h0C;
  localparam logic [7:0] REG_CREDITS = 8'h10;
  localparam logic [7:0] REG_BIST = 8'h14;

  // Error bits
  localparam int ERR_NOT_IN_FLIGHT = 0;
  localparam int ERR_GENERATION = 1;
  localparam int ERR_LANE = 2;
  localparam int ERR_CODE = 3;
  localparam int ERR_CREDIT_OVERFLOW = 4;
  localparam int ERR_BIST_REFUSED = 5;
  localparam int ERR_REG_ADDRESS = 6;

  // Verdict codes
  localparam logic [1:0] CODE_IGNORE = 2'd0;
  localparam logic [1:0] CODE_ACCEPT = 2'd1;
  localparam logic [1:0] CODE_TERMINATE = 2'd2;
  localparam logic [1:0] CODE_RESERVED = 2'd3;

  // Intake payload fields
  function automatic logic [127:0] intake_candidate(logic [671:0] word);
    return word[639:512];
  endfunction

  function automatic logic [31:0] intake_hit(logic [671:0] word);
    return word[575:544];
  endfunction

  function automatic logic [15:0] intake_material(logic [671:0] word);
    return word[655:640];
  endfunction

  function automatic logic [11:0] intake_tag(logic [671:0] word);
    return word[667:656];
  endfunction

  function automatic logic [671:0] with_material(logic [671:0] word, logic [15:0] material);
    logic [671:0] result;
    result = word;
    result[655:640] = material;
    return result;
  endfunction

  // Resume payload fields
  function automatic logic [11:0] resume_tag(logic [589:0] word);
    return word[587:576];
  endfunction

  function automatic logic [1:0] resume_verdict(logic [589:0] word);
    return word[589:588];
  endfunction

  // Dispatch beat fields
  function automatic logic beat_kind(logic [143:0] beat);
    return beat[143];
  endfunction

  function automatic logic [5:0] beat_batch(logic [143:0] beat);
    return beat[139:134];
  endfunction

  function automatic logic beat_generation(logic [143:0] beat);
    return beat[140];
  endfunction

  function automatic logic [4:0] beat_lane(logic [143:0] beat);
    return beat[132:128];
  endfunction

  function automatic logic beat_last(logic [143:0] beat);
    return beat[133];
  endfunction

  function automatic logic [5:0] beat_lane_count(logic [143:0] beat);
    return beat[21:16];
  endfunction

  function automatic logic [15:0] beat_material(logic [143:0] beat);
    return beat[15:0];
  endfunction

  function automatic logic [127:0] beat_candidate(logic [143:0] beat);
    return beat[127:0];
  endfunction

  // Check that reserved header bits are zero
  function automatic logic header_clean(logic [143:0] beat);
    return beat[127:22] == '0 && beat[133:128] == '0 && beat[142:141] == '0;
  endfunction

  function automatic logic lane_clean(logic [143:0] beat);
    return beat[142:141] == '0;
  endfunction

  // Verdict payload
  function automatic logic [103:0] pack_verdict(logic [5:0] batch, logic generation,
                                                logic [31:0] mask, logic [63:0] codes);
    return {codes, mask, 1'b0, generation, batch};
  endfunction

  function automatic logic [1:0] lane_code(logic [63:0] codes, int lane);
    return codes[2*lane +: 2];
  endfunction

endpackage
