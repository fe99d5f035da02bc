// ==========================================================================
// builder_limit.sv : code length limit to 16 bits, JPEG Annex K.3
// ==========================================================================

module builder_limit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        go,
  input  logic [5:0]  max_length,
  output logic        x_ce,
  output logic        x_we,
  output logic [7:0]  x_addr,
  output logic [63:0] x_wdata,
  input  logic        x_rvalid,
  input  logic [63:0] x_rdata,
  output logic        bits_valid,
  output logic [7:0]  bits_value,
  output logic        done
);

  // The counts per length from the scan sit in the scratch at 192 + length
  // and are only read here. "level" is the length being emptied and
  // "cursor" the longest nonempty length at or below level - 2, which
  // Annex K.3 searches for. Lengths above the cursor up to level - 2 are
  // empty. A split moves the cursor up by one and leaves 0 or 1 behind, so
  // every length between the frontier (the longest length not yet touched)
  // and the cursor holds 0 or 1, kept as one flag each in "ones". Only a
  // move below the frontier reads the scratch, and the count below the
  // frontier is fetched ahead for it. The final counts of lengths 1 to 16
  // go out in order and to the scratch at 176 + length, where the walk
  // reads them.

  localparam logic [1:0] LIMIT_PAGE = 2'b11;
  localparam logic [3:0] FINAL_PAGE = 4'b1011;

  typedef enum logic [1:0] {
    LIMIT_IDLE,
    LIMIT_LOAD,
    LIMIT_RUN,
    LIMIT_READ
  } limit_state_t;

  limit_state_t state;
  logic [5:0]   level;
  logic [7:0]   level_count;
  logic [7:0]   upper_count;
  logic [5:0]   cursor;
  logic [7:0]   current;
  logic [63:0]  ones;
  logic [5:0]   frontier;
  logic [7:0]   frontier_count;
  logic [7:0]   below;
  logic         below_ready;
  logic [1:0]   load_step;
  logic [1:0]   load_seen;
  logic [4:0]   trim;
  logic         read_pending;
  logic         read_gap;
  logic [4:0]   read_length;
  logic [4:0]   arrive_length;
  logic         raw_valid;
  logic [4:0]   raw_length;
  logic [7:0]   raw_count;

  // --------------------------------------------------------------------------
  // Next nonempty length below the cursor
  // --------------------------------------------------------------------------

  logic       in_chain;
  logic       at_frontier;
  logic [5:0] chain_top;
  logic       descend_ready;
  logic [5:0] descend_cursor;
  logic [7:0] descend_count;
  logic       descend_array;

  always_comb begin
    chain_top = 6'd0;
    for (int length = 0; length < 64; length++) begin
      if (ones[length]) begin
        chain_top = 6'(length);
      end
    end
  end

  assign in_chain      = (ones != 64'd0);
  assign at_frontier   = (frontier == cursor);
  assign descend_array = !in_chain && at_frontier;
  assign descend_ready = !descend_array || below_ready;

  always_comb begin
    if (in_chain) begin
      descend_cursor = chain_top;
      descend_count  = 8'd1;
    end else if (!at_frontier) begin
      descend_cursor = frontier;
      descend_count  = frontier_count;
    end else begin
      descend_cursor = cursor - 6'd1;
      descend_count  = below;
    end
  end

  // --------------------------------------------------------------------------
  // Step decisions
  // --------------------------------------------------------------------------

  logic [5:0] start_level;
  logic       at_level;
  logic       running;
  logic       vacant;
  logic       finish;
  logic       level_down;
  logic       step;
  logic       removal;
  logic       leave;
  logic       descend;

  assign start_level = (max_length > 6'd16) ? max_length : 6'd16;
  assign at_level    = (cursor == level - 6'd2);
  assign running     = (state == LIMIT_RUN);
  assign vacant      = running && (current == 8'd0);
  assign finish      = running && !vacant && (level == 6'd16) && below_ready;
  assign level_down  = running && !vacant && (level != 6'd16) && (level_count == 8'd0);
  assign step        = running && !vacant && (level != 6'd16) && (level_count != 8'd0);
  assign removal     = step && at_level;

  // The cursor leaves its length when that count reaches 0 or moves up to
  // level - 1, and takes the next one down in the same cycle if it can.
  assign leave   = vacant || (removal && current == 8'd1) || (level_down && at_level);
  assign descend = leave && descend_ready;

  // --------------------------------------------------------------------------
  // Scratch requests
  // --------------------------------------------------------------------------

  logic fetch_below;

  assign fetch_below = descend && descend_array;

  logic [7:0] final_count;
  logic [7:0] trimmed;

  always_comb begin
    x_ce    = 1'b0;
    x_we    = 1'b0;
    x_addr  = {LIMIT_PAGE, cursor - 6'd2};
    x_wdata = {56'd0, trimmed};
    if (state == LIMIT_LOAD) begin
      x_ce   = (load_step != 2'd3);
      x_addr = {LIMIT_PAGE, start_level - {4'd0, load_step}};
    end
    if (fetch_below) begin
      x_ce = 1'b1;
    end
    if (read_pending && !read_gap) begin
      x_ce   = 1'b1;
      x_addr = {LIMIT_PAGE, 1'b0, read_length};
    end
    if (raw_valid) begin
      x_ce   = 1'b1;
      x_we   = 1'b1;
      x_addr = {FINAL_PAGE, raw_length[3:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Annex K.3
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state      <= LIMIT_IDLE;
      read_pending <= 1'b0;
      raw_valid  <= 1'b0;
      done       <= 1'b0;
    end else begin
      done       <= 1'b0;
      raw_valid  <= (state == LIMIT_READ) && x_rvalid;
      raw_count  <= x_rdata[7:0];
      raw_length <= arrive_length;
      case (state)
        LIMIT_IDLE: begin
          if (go) begin
            state       <= LIMIT_LOAD;
            load_step   <= 2'd0;
            load_seen   <= 2'd0;
            level       <= start_level;
            cursor      <= start_level - 6'd1;
            frontier    <= start_level - 6'd1;
            current     <= 8'd0;
            ones        <= 64'd0;
            below_ready <= 1'b0;
          end
        end
        LIMIT_LOAD: begin
          if (load_step != 2'd3) begin
            load_step <= load_step + 2'd1;
          end
          if (x_rvalid) begin
            load_seen <= load_seen + 2'd1;
            case (load_seen)
              2'd0: level_count <= x_rdata[7:0];
              2'd1: upper_count <= x_rdata[7:0];
              default: begin
                below       <= x_rdata[7:0];
                below_ready <= 1'b1;
                state       <= LIMIT_RUN;
              end
            endcase
          end
        end
        LIMIT_RUN: begin
          if (x_rvalid) begin
            below       <= x_rdata[7:0];
            below_ready <= 1'b1;
          end
          if (finish) begin
            // The pseudo-symbol's code leaves the longest length.
            if (level_count != 8'd0) begin
              trim <= 5'd16;
            end else if (upper_count != 8'd0) begin
              trim <= 5'd15;
            end else begin
              trim <= cursor[4:0];
            end
            state         <= LIMIT_READ;
            read_pending    <= 1'b1;
            read_gap      <= 1'b0;
            read_length   <= 5'd1;
            arrive_length <= 5'd1;
          end
          if (level_down) begin
            level       <= level - 6'd1;
            level_count <= upper_count;
            upper_count <= at_level ? current : 8'd0;
          end
          if (step) begin
            level_count <= level_count - 8'd2;
            if (removal) begin
              upper_count <= upper_count + 8'd3;
              current     <= current - 8'd1;
            end else begin
              upper_count <= upper_count + 8'd1;
              current     <= 8'd2;
              cursor      <= cursor + 6'd1;
              if (at_frontier) begin
                frontier_count <= current - 8'd1;
              end else begin
                ones[cursor] <= (current == 8'd2);
              end
            end
          end
          if (leave) begin
            current <= 8'd0;
          end
          if (descend) begin
            cursor  <= descend_cursor;
            current <= descend_count;
            if (in_chain) begin
              ones[chain_top] <= 1'b0;
            end
            if (descend_array) begin
              frontier    <= cursor - 6'd1;
              below_ready <= 1'b0;
            end
          end
        end
        LIMIT_READ: begin
          // Reads leave every other cycle, so the writes fall between them.
          read_gap <= !read_gap;
          if (read_pending && !read_gap) begin
            read_length <= read_length + 5'd1;
            read_pending  <= (read_length != 5'd16);
          end
          if (x_rvalid) begin
            arrive_length <= arrive_length + 5'd1;
          end
          if (raw_valid && raw_length == 5'd16) begin
            state <= LIMIT_IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= LIMIT_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Final counts, lengths 1 to 16
  // --------------------------------------------------------------------------

  logic [5:0] raw_place;

  assign raw_place = {1'b0, raw_length};
  assign trimmed   = final_count - {7'd0, raw_length == trim};

  always_comb begin
    if (raw_place < frontier) begin
      final_count = raw_count;
    end else if (raw_place == cursor) begin
      final_count = current;
    end else if (raw_place == frontier) begin
      final_count = frontier_count;
    end else if (raw_place < cursor) begin
      final_count = {7'd0, ones[raw_place]};
    end else if (raw_length == 5'd16) begin
      final_count = level_count;
    end else if (raw_length == 5'd15) begin
      final_count = upper_count;
    end else begin
      final_count = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      bits_value <= trimmed;
    end
  end

endmodule
