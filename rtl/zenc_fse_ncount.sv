// FSE table description writer

module zenc_fse_ncount #(
  parameter int NSYM = 53
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic [5:0]  count_symbol,
  input  logic [7:0]  count_value,
  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [15:0] chunk_data,
  output logic [4:0]  chunk_bits,
  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    PAD,
    FINISH
  } phase_t;

  phase_t            phase;
  logic [5:0]        symbol;
  logic signed [7:0] count;
  logic [6:0]        remaining;
  logic [6:0]        threshold;
  logic [7:0]        largest;
  logic [2:0]        bits;
  logic              header;
  logic              previous_zero;
  logic [1:0]        zero_run;
  logic              advance;
  logic              last_symbol;

  assign advance = !chunk_valid || chunk_ready;
  assign last_symbol = symbol == 6'(NSYM - 1);

  // Fetch the next count through the lookup port
  logic [5:0] next_symbol;

  assign next_symbol = symbol + 6'd1;
  assign count_symbol = (phase == IDLE) ? 6'd0 : next_symbol;

  // Encode the current count
  // Compare the value, not the offset value, with the largest, since an offset value is never below it.
  logic       in_run;
  logic [6:0] magnitude;
  logic [7:0] value;
  logic [7:0] coded;
  logic [2:0] coded_bits;
  logic [6:0] left;
  logic [2:0] left_high;
  logic [6:0] left_threshold;

  assign in_run = previous_zero && count == 8'sd0;
  assign magnitude = count[7] ? 7'd1 : count[6:0];
  assign value = 8'(count + 8'sd1);
  assign coded = (value >= {1'b0, threshold}) ? value + largest : value;
  assign coded_bits = (value < largest) ? bits - 3'd1 : bits;
  assign left = remaining - magnitude;

  always_comb begin
    left_high = '0;
    for (int b = 0; b < 7; b++) begin
      if (left[b]) begin
        left_high = 3'(b);
      end
    end
  end

  assign left_threshold = 7'd1 << left_high;

  // Assemble header, zero-run field and count
  logic [15:0] step_data;
  logic [4:0]  step_bits;
  logic        step_emit;

  always_comb begin
    step_data = '0;
    step_bits = '0;
    step_emit = 1'b0;
    if (in_run) begin
      step_emit = zero_run == 2'd2;
      step_data = 16'd3;
      step_bits = 5'd2;
    end else if (header) begin
      step_emit = 1'b1;
      step_data = {4'd0, coded, 4'd1};
      step_bits = 5'd4 + {2'b00, coded_bits};
    end else if (previous_zero) begin
      step_emit = 1'b1;
      step_data = {6'd0, coded, zero_run};
      step_bits = 5'd2 + {2'b00, coded_bits};
    end else begin
      step_emit = 1'b1;
      step_data = {8'd0, coded};
      step_bits = {2'b00, coded_bits};
    end
  end

  // Pad to a byte once every chunk is counted
  logic [2:0] fill_bits;
  logic [2:0] pad_bits;

  assign pad_bits = 3'd0 - fill_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      chunk_valid <= 1'b0;
      done <= 1'b0;
      fill_bits <= '0;
    end else begin
      done <= 1'b0;
      if (chunk_valid && chunk_ready) begin
        chunk_valid <= 1'b0;
        fill_bits <= fill_bits + chunk_bits[2:0];
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= RUN;
            fill_bits <= '0;
          end
        end
        RUN: begin
          if (advance) begin
            chunk_valid <= step_emit;
            if ((!in_run && left == 7'd1) || last_symbol) begin
              phase <= PAD;
            end
          end
        end
        PAD: begin
          if (!chunk_valid) begin
            chunk_valid <= pad_bits != 3'd0;
            phase <= FINISH;
          end
        end
        default: begin
          if (advance) begin
            done <= 1'b1;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Advance the symbol state
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      symbol <= '0;
      count <= count_value;
      remaining <= 7'd65;
      threshold <= 7'd64;
      largest <= 8'd62;
      bits <= 3'd7;
      header <= 1'b1;
      previous_zero <= 1'b0;
      zero_run <= '0;
    end else if (phase == RUN && advance) begin
      symbol <= next_symbol;
      count <= count_value;
      if (in_run) begin
        zero_run <= (zero_run == 2'd2) ? 2'd0 : zero_run + 2'd1;
      end else begin
        header <= 1'b0;
        previous_zero <= count == 8'sd0;
        zero_run <= '0;
        remaining <= left;
        threshold <= left_threshold;
        largest <= {left_threshold, 1'b0} - 8'd1 - {1'b0, left};
        bits <= left_high + 3'd1;
      end
    end
  end

  // Load the output chunk
  always_ff @(posedge clk) begin
    if (phase == RUN && advance) begin
      chunk_data <= step_data;
      chunk_bits <= step_bits;
    end else if (phase == PAD && !chunk_valid) begin
      chunk_data <= '0;
      chunk_bits <= {2'b00, pad_bits};
    end
  end

endmodule
