// ==========================================================================
// lane.sv : lane partition top with registered boundary
// ==========================================================================

module lane #(
  parameter int BLOCK_BUFFERS = 1
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  input  logic [1:0]    lane_index,
  input  logic [2:0]    cfg_layout,
  input  logic [2:0]    cfg_transform,
  input  logic [15:0]   cfg_in_interval,
  input  logic [25:0]   cfg_total_mcus,
  input  logic          pass1_start,
  input  logic          pass2_start,
  input  logic          abort,
  output logic          pass1_done,
  output logic          first_symbol,
  output logic          err_valid,
  output logic [7:0]    err_code,
  output logic [15:0]   err_interval,

  input  logic [31:0]   in_data,
  input  logic [2:0]    in_bytes,
  input  logic          in_last,
  input  logic          in_valid,
  output logic          in_ready,
  output logic          in_space,

  output logic [31:0]   out_data,
  output logic [2:0]    out_bytes,
  output logic          out_last,
  output logic          out_valid,
  input  logic          out_ready,

  input  logic [2:0]    bank_phase,
  output logic          wr_valid,
  output logic [5:0]    wr_slot,
  output logic [127:0]  wr_data,
  output logic          close_valid,
  output logic          close_tile,
  output logic [5:0]    close_blocks,
  output logic [25:0]   close_mcu,
  input  logic          grant_valid,
  input  logic          grant_tile,
  input  logic [5:0]    grant_blocks,
  output logic          rd_valid,
  output logic [5:0]    rd_slot,
  input  logic          rd_rvalid,
  input  logic [2:0]    rd_rrow,
  input  logic [127:0]  rd_rdata,

  input  logic          tbl_valid,
  input  logic          tbl_write,
  input  logic [2:0]    tbl_sel,
  input  logic [7:0]    tbl_addr,
  input  logic [63:0]   tbl_wdata,
  output logic          tbl_rvalid,
  output logic [63:0]   tbl_rdata
);

  logic          test_enable;
  logic          reset_n_q;
  logic          reset;
  logic          stop;

  // Registered inputs
  logic [1:0]    lane_index_q;
  logic [2:0]    cfg_layout_q;
  logic [2:0]    cfg_transform_q;
  logic [15:0]   cfg_in_interval_q;
  logic [25:0]   cfg_total_mcus_q;
  logic          pass1_start_q;
  logic          pass2_start_q;
  logic          abort_q;
  logic [2:0]    bank_phase_q;
  logic          grant_valid_q;
  logic          grant_tile_q;
  logic [5:0]    grant_blocks_q;
  logic          rd_rvalid_q;
  logic [2:0]    rd_rrow_q;
  logic [127:0]  rd_rdata_q;
  logic          tbl_valid_q;
  logic          tbl_write_q;
  logic [2:0]    tbl_sel_q;
  logic [7:0]    tbl_addr_q;
  logic [63:0]   tbl_wdata_q;

  // Input words, two entries
  logic [35:0]   input_entry [2];
  logic [1:0]    input_count;
  logic [1:0]    input_count_next;
  logic          input_push;
  logic          input_pop;
  logic          input_second;

  // Output words, port register and spare
  logic          spare_valid;
  logic [35:0]   spare_entry;
  logic          output_free;
  logic          output_take;

  logic          pass2_mode;
  logic          hold_input;

  // Decode side
  logic          dec_pass1_done;
  logic          dec_first_symbol;
  logic          dec_err_valid;
  logic [7:0]    dec_err_code;
  logic [15:0]   dec_err_interval;
  logic          dec_in_ready;
  logic          dec_in_space;
  logic          dec_wr_valid;
  logic [5:0]    dec_wr_slot;
  logic [127:0]  dec_wr_data;
  logic          dec_close_valid;
  logic          dec_close_tile;
  logic [5:0]    dec_close_blocks;
  logic [25:0]   dec_close_mcu;
  logic          dec_tbl_rvalid;
  logic [63:0]   dec_tbl_rdata;
  logic          sym_valid;
  logic          sym_ready;
  logic          sym_class;
  logic [3:0]    sym_dc_size;
  logic [63:0]   sym_bitmap;
  logic [255:0]  sym_sizes;

  // Encode side
  logic          enc_clearing;
  logic          enc_counts_idle;
  logic          enc_rd_valid;
  logic [5:0]    enc_rd_slot;
  logic          enc_close_valid;
  logic          enc_close_tile;
  logic [5:0]    enc_close_blocks;
  logic          enc_out_valid;
  logic [31:0]   enc_out_data;
  logic [2:0]    enc_out_bytes;
  logic          enc_out_last;
  logic          enc_tbl_rvalid;
  logic [63:0]   enc_tbl_rdata;

  // ------------------------------------------------------------------------
  // Test and reset
  // ------------------------------------------------------------------------

  // Scan chains are stitched after synthesis.
  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_core_n;
  end

  assign reset = ~reset_n_q;
  assign stop  = reset | abort_q;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  // The decode side writes row b in a cycle whose registered phase reads
  // b, and that row reaches the port one cycle later. The phase is taken
  // two ahead so that the row matches the bank at the port.
  always_ff @(posedge clk_core) begin
    lane_index_q      <= lane_index;
    cfg_layout_q      <= cfg_layout;
    cfg_transform_q   <= cfg_transform;
    cfg_in_interval_q <= cfg_in_interval;
    cfg_total_mcus_q  <= cfg_total_mcus;
    bank_phase_q      <= bank_phase + 3'd2;
    grant_tile_q      <= grant_tile;
    grant_blocks_q    <= grant_blocks;
    rd_rrow_q         <= rd_rrow;
    rd_rdata_q        <= rd_rdata;
    tbl_write_q       <= tbl_write;
    tbl_sel_q         <= tbl_sel;
    tbl_addr_q        <= tbl_addr;
    tbl_wdata_q       <= tbl_wdata;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      pass1_start_q <= 1'b0;
      pass2_start_q <= 1'b0;
      abort_q       <= 1'b0;
      grant_valid_q <= 1'b0;
      rd_rvalid_q   <= 1'b0;
      tbl_valid_q   <= 1'b0;
    end else begin
      pass1_start_q <= pass1_start;
      pass2_start_q <= pass2_start;
      abort_q       <= abort;
      grant_valid_q <= grant_valid;
      rd_rvalid_q   <= rd_rvalid;
      tbl_valid_q   <= tbl_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Pass control
  // ------------------------------------------------------------------------

  // No input word is taken before the histogram clear ends.
  assign hold_input = pass1_start_q | enc_clearing;

  always_ff @(posedge clk_core) begin
    if (stop || pass1_start_q) begin
      pass2_mode <= 1'b0;
    end else if (pass2_start_q) begin
      pass2_mode <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Input words
  // ------------------------------------------------------------------------

  // A word offered while in_ready is 1 is always taken, so in_ready only
  // needs the entry count and never waits on the decode side. The decode
  // side takes every valid word, so a word is shown only with its ready.
  assign input_push       = in_valid & in_ready;
  assign input_pop        = (input_count != 2'd0) & dec_in_ready;
  assign input_count_next = input_count + {1'b0, input_push} - {1'b0, input_pop};

  // A job starts with both entries empty. A word that came after the last
  // interval of the job before was done, such as its ending marker held
  // back in a later chunk, is never decoded.
  always_ff @(posedge clk_core) begin
    if (stop || pass1_start_q) begin
      input_count <= 2'd0;
      in_ready    <= 1'b0;
    end else begin
      input_count <= input_count_next;
      in_ready    <= (input_count_next != 2'd2) & ~hold_input;
    end
  end

  // The entry is chosen from the count alone, so in_valid drives only the
  // load enable.
  assign input_second = (input_count == 2'd1) & ~input_pop;

  always_ff @(posedge clk_core) begin
    if (input_pop) begin
      input_entry[0] <= input_entry[1];
    end
    if (input_push) begin
      if (input_second) begin
        input_entry[1] <= {in_last, in_bytes, in_data};
      end else begin
        input_entry[0] <= {in_last, in_bytes, in_data};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decode side
  // ------------------------------------------------------------------------

  // Its table reads answer one cycle after the registered access, which
  // gives 3 cycles at the port with the boundary registers.
  lane_decode #(
    .BLOCK_BUFFERS (BLOCK_BUFFERS),
    .TABLE_LATENCY (1)
  ) u_decode (
    .clk_core        (clk_core),
    .rst_core_n      (reset_n_q),
    .test_enable     (test_enable),
    .lane_index      (lane_index_q),
    .cfg_layout      (cfg_layout_q),
    .cfg_transform   (cfg_transform_q),
    .cfg_in_interval (cfg_in_interval_q),
    .cfg_total_mcus  (cfg_total_mcus_q),
    .pass1_start     (pass1_start_q),
    .abort           (abort_q),
    .accept_enable   (~enc_clearing),
    .pass1_done      (dec_pass1_done),
    .first_symbol    (dec_first_symbol),
    .err_valid       (dec_err_valid),
    .err_code        (dec_err_code),
    .err_interval    (dec_err_interval),
    .in_data         (input_entry[0][31:0]),
    .in_bytes        (input_entry[0][34:32]),
    .in_last         (input_entry[0][35]),
    .in_valid        (input_pop),
    .in_ready        (dec_in_ready),
    .in_space        (dec_in_space),
    .bank_phase      (bank_phase_q),
    .wr_valid        (dec_wr_valid),
    .wr_slot         (dec_wr_slot),
    .wr_data         (dec_wr_data),
    .close_valid     (dec_close_valid),
    .close_tile      (dec_close_tile),
    .close_blocks    (dec_close_blocks),
    .close_mcu       (dec_close_mcu),
    .grant_valid     (grant_valid_q & ~pass2_mode),
    .grant_tile      (grant_tile_q),
    .tbl_valid       (tbl_valid_q),
    .tbl_write       (tbl_write_q),
    .tbl_sel         (tbl_sel_q),
    .tbl_addr        (tbl_addr_q),
    .tbl_wdata       (tbl_wdata_q),
    .tbl_rvalid      (dec_tbl_rvalid),
    .tbl_rdata       (dec_tbl_rdata),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_class       (sym_class),
    .sym_dc_size     (sym_dc_size),
    .sym_bitmap      (sym_bitmap),
    .sym_sizes       (sym_sizes)
  );

  // ------------------------------------------------------------------------
  // Encode side
  // ------------------------------------------------------------------------

  lane_encode u_encode (
    .clk          (clk_core),
    .reset        (stop),
    .test_enable  (test_enable),
    .cfg_layout   (cfg_layout_q),
    .pass1_start  (pass1_start_q),
    .pass2_start  (pass2_start_q),
    .clearing     (enc_clearing),
    .counts_idle  (enc_counts_idle),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_class    (sym_class),
    .sym_dc_size  (sym_dc_size),
    .sym_bitmap   (sym_bitmap),
    .sym_sizes    (sym_sizes),
    .grant_valid  (grant_valid_q & pass2_mode),
    .grant_tile   (grant_tile_q),
    .grant_blocks (grant_blocks_q),
    .rd_valid     (enc_rd_valid),
    .rd_slot      (enc_rd_slot),
    .rd_rvalid    (rd_rvalid_q),
    .rd_rrow      (rd_rrow_q),
    .rd_rdata     (rd_rdata_q),
    .close_valid  (enc_close_valid),
    .close_tile   (enc_close_tile),
    .close_blocks (enc_close_blocks),
    .out_valid    (enc_out_valid),
    .out_data     (enc_out_data),
    .out_bytes    (enc_out_bytes),
    .out_last     (enc_out_last),
    .out_ready    (~spare_valid),
    .tbl_valid    (tbl_valid_q),
    .tbl_write    (tbl_write_q),
    .tbl_sel      (tbl_sel_q),
    .tbl_addr     (tbl_addr_q),
    .tbl_wdata    (tbl_wdata_q),
    .tbl_rvalid   (enc_tbl_rvalid),
    .tbl_rdata    (enc_tbl_rdata)
  );

  // ------------------------------------------------------------------------
  // Output words
  // ------------------------------------------------------------------------

  // The port register is reloaded in any cycle where it is empty or taken,
  // and a word that arrives while it is held waits in the spare.
  assign output_free = out_ready | ~out_valid;
  assign output_take = enc_out_valid & ~spare_valid;

  always_ff @(posedge clk_core) begin
    if (stop) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      out_valid   <= spare_valid | enc_out_valid;
      spare_valid <= 1'b0;
    end else if (output_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free) begin
      {out_last, out_bytes, out_data} <= spare_valid ? spare_entry : {enc_out_last, enc_out_bytes, enc_out_data};
    end
    if (output_take && !output_free) begin
      spare_entry <= {enc_out_last, enc_out_bytes, enc_out_data};
    end
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  // pass1_done also waits for the last counts, because the table builder
  // reads the histogram as soon as every lane is done.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      pass1_done   <= 1'b0;
      first_symbol <= 1'b0;
      err_valid    <= 1'b0;
      in_space     <= 1'b0;
      wr_valid     <= 1'b0;
      close_valid  <= 1'b0;
      rd_valid     <= 1'b0;
      tbl_rvalid   <= 1'b0;
    end else begin
      pass1_done   <= dec_pass1_done & enc_counts_idle & ~sym_valid & ~hold_input;
      first_symbol <= dec_first_symbol;
      err_valid    <= dec_err_valid;
      in_space     <= dec_in_space & ~hold_input;
      wr_valid     <= dec_wr_valid;
      close_valid  <= dec_close_valid | enc_close_valid;
      rd_valid     <= enc_rd_valid;
      tbl_rvalid   <= dec_tbl_rvalid | enc_tbl_rvalid;
    end
  end

  always_ff @(posedge clk_core) begin
    err_code     <= dec_err_code;
    err_interval <= dec_err_interval;
    wr_slot      <= dec_wr_slot;
    wr_data      <= dec_wr_data;
    close_tile   <= enc_close_valid ? enc_close_tile : dec_close_tile;
    close_blocks <= enc_close_valid ? enc_close_blocks : dec_close_blocks;
    close_mcu    <= enc_close_valid ? 26'd0 : dec_close_mcu;
    rd_slot      <= enc_rd_slot;
    tbl_rdata    <= dec_tbl_rdata | enc_tbl_rdata;
  end

endmodule
