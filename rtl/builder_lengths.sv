// ==========================================================================
// builder_lengths.sv : optimal code length counts from sorted counts
// ==========================================================================

module builder_lengths (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        go,
  input  logic [7:0]  symbols,
  output logic        x_ce,
  output logic        x_we,
  output logic [7:0]  x_addr,
  output logic [63:0] x_wdata,
  output logic        y_ce,
  output logic        y_we,
  output logic [7:0]  y_addr,
  output logic [63:0] y_wdata,
  input  logic        x_rvalid,
  input  logic [63:0] x_rdata,
  input  logic        y_rvalid,
  input  logic [63:0] y_rdata,
  output logic [5:0]  max_length,
  output logic        done
);

  // Leaves are the sorted counts, with the pseudo-symbol as leaf 0 and
  // entry i of the scratch as leaf i. Internal node k is written to the
  // bitmap bank at k as {children, weight} in the cycle after it is
  // formed, where children counts its internal children. The parents of
  // internal nodes never decrease with the node number, so a backward scan
  // of the children counts gives the number of internal nodes at every
  // depth, and from it the number of leaves at every depth. Those go to
  // the scratch at 192 + depth.

  // Empty places in the windows weigh more than any real weight.
  localparam logic [40:0] NONE       = {1'b1, 40'd0};
  localparam logic [32:0] NO_LEAF    = {1'b1, 32'd0};
  localparam logic [1:0]  LIMIT_PAGE = 2'b11;

  typedef enum logic [3:0] {
    LENGTH_IDLE,
    LENGTH_COMPARE_FIRST,
    LENGTH_TAKE_FIRST,
    LENGTH_COMPARE_SECOND,
    LENGTH_TAKE_SECOND,
    LENGTH_STORE,
    LENGTH_SCAN,
    LENGTH_FINISH,
    LENGTH_FILL
  } length_state_t;

  length_state_t state;

  // --------------------------------------------------------------------------
  // Merge of the two queues
  // --------------------------------------------------------------------------

  logic [32:0] leaf_first;
  logic [32:0] leaf_second;
  logic        leaf_second_ready;
  logic [7:0]  leaf_fetch;
  logic [40:0] node_first;
  logic [40:0] node_second;
  logic        node_second_ready;
  logic [7:0]  root;
  logic [7:0]  queue;
  logic [7:0]  next;
  logic        take_node;
  logic [39:0] sum;
  logic [1:0]  children;
  logic        store_pending;

  logic        taking;
  logic        second;
  logic [40:0] chosen;
  logic [39:0] merged;
  logic [7:0]  remaining;
  logic        leaf_read;
  logic        node_read;
  logic [32:0] leaf_arrival;
  logic        node_lighter;
  logic [40:0] node_arrival;

  assign taking       = (state == LENGTH_TAKE_FIRST) || (state == LENGTH_TAKE_SECOND);
  assign second       = (state == LENGTH_TAKE_SECOND);
  assign chosen       = take_node ? node_first : {8'd0, leaf_first};
  assign merged       = sum + chosen[39:0];
  assign remaining    = queue - {7'd0, take_node};
  assign leaf_read    = taking && !take_node && (leaf_fetch <= symbols);
  assign node_read    = taking && take_node && (queue >= 8'd3);
  assign leaf_arrival = {1'b0, x_rdata[31:0]};
  assign node_lighter = leaf_first[32] || (node_first < {9'd0, leaf_first[31:0]});
  assign node_arrival = {1'b0, y_rdata[39:0]};

  // --------------------------------------------------------------------------
  // Depth scan
  // --------------------------------------------------------------------------

  logic       scan_reading;
  logic [7:0] scan_index;
  logic       scan_arrived;
  logic [1:0] scan_children;
  logic [7:0] scan_seen;
  logic [5:0] depth;
  logic [7:0] available;
  logic [7:0] block_size;
  logic [7:0] block_left;
  logic [7:0] next_size;
  logic [7:0] grown;
  logic       block_end;
  logic [7:0] leaves;

  assign grown     = next_size + {6'd0, scan_children};
  assign block_end = (block_left == 8'd1);
  assign leaves    = available - block_size;

  // --------------------------------------------------------------------------
  // Memory requests
  // --------------------------------------------------------------------------

  always_comb begin
    x_ce    = 1'b0;
    x_we    = 1'b0;
    x_addr  = leaf_fetch;
    x_wdata = {56'd0, leaves};
    y_ce    = 1'b0;
    y_we    = 1'b0;
    y_addr  = root + 8'd2;
    y_wdata = {22'd0, children, sum};
    if (state == LENGTH_IDLE && go) begin
      x_ce   = 1'b1;
      x_addr = 8'd1;
    end
    if (leaf_read) begin
      x_ce = 1'b1;
    end
    if (node_read) begin
      y_ce = 1'b1;
    end
    if (store_pending) begin
      y_ce   = 1'b1;
      y_we   = 1'b1;
      y_addr = next - 8'd1;
    end
    if (scan_reading) begin
      y_ce   = 1'b1;
      y_addr = scan_index;
    end
    if ((scan_arrived && block_end) || state == LENGTH_FINISH || state == LENGTH_FILL) begin
      x_ce   = 1'b1;
      x_we   = 1'b1;
      x_addr = {LIMIT_PAGE, depth};
    end
    if (state == LENGTH_FILL) begin
      x_wdata = 64'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state         <= LENGTH_IDLE;
      store_pending <= 1'b0;
      scan_reading    <= 1'b0;
      scan_arrived  <= 1'b0;
      done          <= 1'b0;
    end else begin
      done          <= 1'b0;
      store_pending <= 1'b0;
      scan_arrived  <= (state == LENGTH_SCAN) && y_rvalid;
      scan_children <= y_rdata[41:40];
      case (state)
        LENGTH_IDLE: begin
          if (go) begin
            state             <= LENGTH_COMPARE_FIRST;
            leaf_first        <= 33'd1;
            leaf_second_ready <= 1'b0;
            leaf_fetch        <= 8'd2;
            node_first        <= NONE;
            node_second       <= NONE;
            node_second_ready <= 1'b1;
            root              <= 8'd0;
            queue             <= 8'd0;
            next              <= 8'd0;
          end
        end
        LENGTH_COMPARE_FIRST: begin
          take_node <= node_lighter;
          state     <= LENGTH_TAKE_FIRST;
        end
        LENGTH_TAKE_FIRST: begin
          sum      <= chosen[39:0];
          children <= {1'b0, take_node};
          queue    <= remaining;
          state    <= LENGTH_COMPARE_SECOND;
        end
        LENGTH_COMPARE_SECOND: begin
          take_node <= node_lighter;
          state     <= LENGTH_TAKE_SECOND;
        end
        LENGTH_TAKE_SECOND: begin
          store_pending <= 1'b1;
          sum           <= merged;
          children      <= children + {1'b0, take_node};
          queue         <= remaining + 8'd1;
          next          <= next + 8'd1;
          if (next == symbols - 8'd1) begin
            state <= LENGTH_STORE;
          end else begin
            state <= LENGTH_COMPARE_FIRST;
          end
        end
        LENGTH_STORE: begin
          state      <= LENGTH_SCAN;
          scan_reading <= 1'b1;
          scan_index <= symbols - 8'd1;
          scan_seen  <= 8'd0;
          depth      <= 6'd0;
          available  <= 8'd1;
          block_size <= 8'd1;
          block_left <= 8'd1;
          next_size  <= 8'd0;
        end
        LENGTH_SCAN: begin
          if (scan_reading) begin
            scan_index <= scan_index - 8'd1;
            scan_reading <= (scan_index != 8'd0);
          end
          if (scan_arrived) begin
            scan_seen <= scan_seen + 8'd1;
            if (block_end) begin
              depth      <= depth + 6'd1;
              available  <= {block_size[6:0], 1'b0};
              block_size <= grown;
              block_left <= grown;
              next_size  <= 8'd0;
            end else begin
              block_left <= block_left - 8'd1;
              next_size  <= grown;
            end
            if (scan_seen == symbols - 8'd1) begin
              state <= LENGTH_FINISH;
            end
          end
        end
        LENGTH_FINISH: begin
          max_length <= depth;
          if (depth >= 6'd16) begin
            state <= LENGTH_IDLE;
            done  <= 1'b1;
          end else begin
            state <= LENGTH_FILL;
            depth <= depth + 6'd1;
          end
        end
        LENGTH_FILL: begin
          depth <= depth + 6'd1;
          if (depth == 6'd16) begin
            state <= LENGTH_IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= LENGTH_IDLE;
        end
      endcase

      // Leaf window
      if (taking && !take_node) begin
        leaf_first <= leaf_second_ready ? leaf_second : leaf_arrival;
        if (leaf_read) begin
          leaf_fetch        <= leaf_fetch + 8'd1;
          leaf_second_ready <= 1'b0;
        end else begin
          leaf_second       <= NO_LEAF;
          leaf_second_ready <= 1'b1;
        end
      end else if (x_rvalid && state != LENGTH_IDLE) begin
        leaf_second       <= leaf_arrival;
        leaf_second_ready <= 1'b1;
      end

      // Node window, then the new node when the queue is short
      if (taking && take_node) begin
        root <= root + 8'd1;
        if (queue >= 8'd2) begin
          node_first <= node_second_ready ? node_second : node_arrival;
        end else begin
          node_first <= NONE;
        end
        if (node_read) begin
          node_second_ready <= 1'b0;
        end else begin
          node_second       <= NONE;
          node_second_ready <= 1'b1;
        end
      end else if (y_rvalid && taking) begin
        node_second       <= node_arrival;
        node_second_ready <= 1'b1;
      end
      if (second && remaining == 8'd0) begin
        node_first <= {1'b0, merged};
      end
      if (second && remaining == 8'd1) begin
        node_second       <= {1'b0, merged};
        node_second_ready <= 1'b1;
      end
    end
  end

endmodule
