// L2C code generator with its code NCO, giving eight interleaved replica samples a step.
module code_gen
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CONTEXT LOAD
  input  logic        load,
  input  logic [2:0]  load_word,
  input  logic [63:0] load_data,
  output logic        ready,            // frequency multiples settled

  // REPLICA
  input  logic        step,
  output logic [15:0] chunk,            // sample k at [2k+1:2k] as {CL flag, chip}

  // STATE
  output logic [31:0] phase,
  output logic        parity,
  output logic [26:0] cm_state,
  output logic [13:0] cm_count,
  output logic [26:0] cl_state,
  output logic [19:0] cl_count
);

  function automatic logic [26:0] shift_code(input logic [26:0] value);
    return (value >> 1) ^ (value[0] ? CODE_FEEDBACK : 27'd0);
  endfunction

  // FREQUENCY, MULTIPLES AND INITIAL STATES
  // The lane sums need only bits 33:0 of the multiples. One adder builds them in the three cycles
  // after a load of word 1, with freq7 as its running sum (f, 3f, 5f, then 7f), so that the adder
  // input has no select in front of it.
  logic [31:0] freq;
  logic [33:0] freq3;
  logic [33:0] freq5;
  logic [33:0] freq7;
  logic [26:0] cm_init;
  logic [26:0] cl_init;
  logic [1:0]  multiple_count;
  logic [33:0] multiple_sum;
  logic        freq_load;
  logic        setup_enable;
  logic        setup_clk;

  assign freq_load = load && load_word == 3'd1;
  assign setup_enable = freq_load || (load && load_word == 3'd4) || multiple_count != 2'd0;

  clk_gate u_setup_gate (
    .clk       (clk),
    .enable    (setup_enable),
    .test_mode (test_mode),
    .gated_clk (setup_clk)
  );

  assign multiple_sum = freq7 + {1'b0, freq, 1'b0};

  always_ff @(posedge setup_clk) begin
    if (freq_load) begin
      freq <= load_data[63:32];
      freq7 <= {2'd0, load_data[63:32]};
    end else if (multiple_count != 2'd0) begin
      freq7 <= multiple_sum;
    end
    if (load && load_word == 3'd4) begin
      cm_init <= load_data[26:0];
      cl_init <= load_data[53:27];
    end
    if (multiple_count == 2'd1) begin
      freq3 <= multiple_sum;
    end
    if (multiple_count == 2'd2) begin
      freq5 <= multiple_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiple_count <= 2'd0;
    end else if (freq_load) begin
      multiple_count <= 2'd1;
    end else if (multiple_count != 2'd0) begin
      multiple_count <= multiple_count + 2'd1;
    end
  end

  assign ready = multiple_count == 2'd0;

  // CHIP ADVANCES
  // advance[k] counts the chips crossed before sample k+1, which the frequency limit keeps below 4.
  // The same limit keeps every lane sum below 2^34.
  logic [33:0] multiple [8];
  logic [1:0]  advance [8];
  logic [33:0] lane_sum [8];

  assign multiple[0] = {2'd0, freq};
  assign multiple[1] = {1'b0, freq, 1'b0};
  assign multiple[2] = freq3;
  assign multiple[3] = {freq, 2'd0};
  assign multiple[4] = freq5;
  assign multiple[5] = {freq3[32:0], 1'b0};
  assign multiple[6] = freq7;
  assign multiple[7] = {freq[30:0], 3'd0};

  for (genvar k = 0; k < 8; k++) begin : g_advance
    assign lane_sum[k] = {2'd0, phase} + multiple[k];
    assign advance[k] = lane_sum[k][33:32];
  end

  // CODE REGISTERS ONE AND TWO CHIPS AHEAD
  logic        cm_last;
  logic        cm_near;
  logic [26:0] cm_one;
  logic [13:0] cm_one_count;
  logic [26:0] cm_two;
  logic [13:0] cm_two_count;
  logic        cl_last;
  logic        cl_near;
  logic [26:0] cl_one;
  logic [19:0] cl_one_count;
  logic [26:0] cl_two;
  logic [19:0] cl_two_count;

  assign cm_last = cm_count == 14'(CM_LENGTH - 1);
  assign cm_near = cm_count == 14'(CM_LENGTH - 2);
  assign cm_one = cm_last ? cm_init : shift_code(cm_state);
  assign cm_one_count = cm_last ? 14'd0 : cm_count + 14'd1;
  assign cm_two = cm_near ? cm_init : (cm_last ? shift_code(cm_init) : shift_code(shift_code(cm_state)));
  assign cm_two_count = cm_near ? 14'd0 : (cm_last ? 14'd1 : cm_count + 14'd2);

  assign cl_last = cl_count == 20'(CL_LENGTH - 1);
  assign cl_near = cl_count == 20'(CL_LENGTH - 2);
  assign cl_one = cl_last ? cl_init : shift_code(cl_state);
  assign cl_one_count = cl_last ? 20'd0 : cl_count + 20'd1;
  assign cl_two = cl_near ? cl_init : (cl_last ? shift_code(cl_init) : shift_code(shift_code(cl_state)));
  assign cl_two_count = cl_near ? 20'd0 : (cl_last ? 20'd1 : cl_count + 20'd2);

  // INTERLEAVED CHIPS
  logic [3:0] chip_order;

  assign chip_order[0] = parity ? cl_state[0] : cm_state[0];
  assign chip_order[1] = parity ? cm_state[0] : cl_state[0];
  assign chip_order[2] = parity ? cl_one[0] : cm_one[0];
  assign chip_order[3] = parity ? cm_one[0] : cl_one[0];

  assign chunk[1:0] = {parity, chip_order[0]};

  for (genvar k = 1; k < 8; k++) begin : g_chunk
    assign chunk[2*k+1:2*k] = {parity ^ advance[k-1][0], chip_order[advance[k-1]]};
  end

  // NEXT STATE
  logic [1:0] total_advance;
  logic [1:0] cm_steps;
  logic [1:0] cl_steps;

  assign total_advance = advance[7];
  assign cm_steps = parity ? {1'b0, total_advance[1]} : {1'b0, total_advance[1]} + {1'b0, total_advance[0]};
  assign cl_steps = parity ? {1'b0, total_advance[1]} + {1'b0, total_advance[0]} : {1'b0, total_advance[1]};

  always_ff @(posedge clk) begin
    if (load && load_word == 3'd0) begin
      phase <= load_data[63:32];
    end else if (step) begin
      phase <= phase + {freq[28:0], 3'd0};
    end

    if (load && load_word == 3'd2) begin
      cm_state <= load_data[26:0];
      cm_count <= load_data[40:27];
      parity <= load_data[41];
    end else if (step) begin
      parity <= parity ^ total_advance[0];
      case (cm_steps)
        2'd1: begin
          cm_state <= cm_one;
          cm_count <= cm_one_count;
        end
        2'd2: begin
          cm_state <= cm_two;
          cm_count <= cm_two_count;
        end
        default: begin
          cm_state <= cm_state;
          cm_count <= cm_count;
        end
      endcase
    end

    if (load && load_word == 3'd3) begin
      cl_state <= load_data[26:0];
      cl_count <= load_data[46:27];
    end else if (step) begin
      case (cl_steps)
        2'd1: begin
          cl_state <= cl_one;
          cl_count <= cl_one_count;
        end
        2'd2: begin
          cl_state <= cl_two;
          cl_count <= cl_two_count;
        end
        default: begin
          cl_state <= cl_state;
          cl_count <= cl_count;
        end
      endcase
    end
  end

endmodule
