// Amplitude buffer and block issue.
// Beats are paired into 64-bit rows and written to one half of the
// register file per frame, so the next frame can arrive while this one is
// read. The read side keeps a two-row window and issues LANES consecutive
// blocks per cycle to the bottom lanes while issue_allow is high. An
// aborted frame counts as complete and its missing amplitudes read as
// label 0, so every later stage still sees 256 blocks and never sees
// stale or unwritten rows.
module amp_buf #(
  parameter int LANES = palatka_pkg::BOTTOM_LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic               beat_abort,
  input  logic [31:0]        beat_data,
  input  logic               issue_allow,
  output logic               group_valid,
  output logic [8*LANES-1:0] group_blocks,
  output logic [LANES-1:0]   group_mask,
  output logic [7:0]         group_position,
  output logic               group_last,
  output logic               group_aborted,
  output logic               group_parity
);

  // write side
  logic             write_open;
  logic             write_half;
  logic [5:0]       write_beat;
  logic [31:0]      low_beat;
  logic [1:0][5:0]  rows_written;
  logic [1:0][5:0]  rows_filled;
  logic [1:0]       half_aborted;
  logic [1:0]       half_busy;
  logic [1:0]       half_release;

  logic start_frame;
  logic close_frame;
  logic take_beat;
  logic row_write;
  logic half_row;
  logic buffer_write;

  assign start_frame = beat_valid && beat_first;
  assign close_frame = write_open && (beat_abort || start_frame);
  assign take_beat = beat_valid && !beat_first && !beat_abort && write_open;
  assign row_write = take_beat && write_beat[0];

  // An abort after an odd beat writes the held beat with a zero upper half,
  // and rows_filled marks where the zero rows start.
  assign half_row = close_frame && write_beat[0];
  assign buffer_write = row_write || half_row;

  // A first beat while a frame is still open ends that frame as if it had
  // been aborted, so the buffer never holds a frame that cannot complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      write_half <= 1'b1;
      write_beat <= '0;
      rows_written <= '0;
      rows_filled <= '0;
      half_aborted <= '0;
      half_busy <= '0;
    end else begin
      half_busy <= half_busy & ~half_release;

      if (close_frame) begin
        rows_written[write_half] <= 6'd32;
        rows_filled[write_half] <= rows_written[write_half] + 6'(write_beat[0]);
        half_aborted[write_half] <= 1'b1;
        write_open <= 1'b0;
      end

      if (start_frame) begin
        write_half <= !write_half;
        rows_written[!write_half] <= '0;
        rows_filled[!write_half] <= 6'd32;
        half_aborted[!write_half] <= 1'b0;
        half_busy[!write_half] <= 1'b1;
        write_open <= 1'b1;
        write_beat <= 6'd1;
      end else if (take_beat) begin
        write_beat <= write_beat + 6'd1;
        if (write_beat[0]) begin
          rows_written[write_half] <= rows_written[write_half] + 6'd1;
        end
        if (write_beat == 6'd63) begin
          write_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame || (take_beat && !write_beat[0])) begin
      low_beat <= beat_data;
    end
  end

  // read side
  logic        read_half;
  logic [5:0]  read_row;
  logic        read_pending;
  logic [1:0]  rows_held;
  logic        fetch;
  logic        fetch_last;
  logic        tail_aborted;
  logic        read_blank;
  logic [63:0] read_data;
  logic [63:0] row_data;

  assign fetch = half_busy[read_half]
              && (read_row < rows_written[read_half])
              && ({1'b0, rows_held} + {2'b00, read_pending} < 3'd2);
  assign fetch_last = fetch && (read_row == 6'd31);
  assign half_release = fetch_last ? (read_half ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_row <= '0;
      read_pending <= 1'b0;
      read_blank <= 1'b0;
      tail_aborted <= 1'b0;
    end else begin
      read_pending <= fetch;
      read_blank <= fetch && (read_row >= rows_filled[read_half]);
      if (fetch_last) begin
        read_row <= '0;
        read_half <= !read_half;
        tail_aborted <= half_aborted[read_half];
      end else if (fetch) begin
        read_row <= read_row + 6'd1;
      end
    end
  end

  buffer_rf_64x64 u_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wen       (buffer_write),
    .waddr     ({write_half, write_beat[5:1]}),
    .wdata     ({half_row ? 32'd0 : beat_data, low_beat}),
    .ren       (fetch),
    .raddr     ({read_half, read_row[4:0]}),
    .rdata     (read_data)
  );

  // missing rows of an aborted frame
  assign row_data = read_blank ? 64'd0 : read_data;

  // window and group issue
  logic [63:0]  window_low;
  logic [63:0]  window_high;
  logic [2:0]   offset;
  logic [8:0]   position;
  logic         issue_parity;
  logic [3:0]   need;
  logic         frame_end;
  logic         issue;
  logic         pop;
  logic [3:0]   next_offset;
  logic [1:0]   held_after_pop;
  logic [127:0] window;

  assign window = {window_high, window_low};
  assign frame_end = ({1'b0, position} + 10'(LANES)) >= 10'd256;
  assign need = frame_end ? 4'(9'd256 - position) : 4'(LANES);
  assign issue = issue_allow && ({1'b0, offset} + need <= {rows_held, 3'b000});
  assign next_offset = {1'b0, offset} + 4'(LANES);
  assign pop = issue && (frame_end || next_offset[3]);
  assign held_after_pop = rows_held - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_held <= '0;
      offset <= '0;
      position <= '0;
      issue_parity <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      rows_held <= held_after_pop + {1'b0, read_pending};
      group_valid <= issue;
      if (issue) begin
        if (frame_end) begin
          offset <= '0;
          position <= '0;
          issue_parity <= !issue_parity;
        end else begin
          offset <= next_offset[2:0];
          position <= position + 9'(LANES);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && (held_after_pop == 2'd0)) begin
      window_low <= row_data;
    end else if (pop) begin
      window_low <= window_high;
    end
    if (read_pending && (held_after_pop != 2'd0)) begin
      window_high <= row_data;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_blocks[8*lane +: 8] <= window[8*(32'(offset) + lane) +: 8];
        group_mask[lane] <= ({1'b0, position} + 10'(lane)) < 10'd256;
      end
      group_position <= position[7:0];
      group_last <= frame_end;
      group_aborted <= frame_end && tail_aborted;
      group_parity <= issue_parity;
    end
  end

  // checks
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(start_frame && half_busy[!write_half] && !half_release[!write_half]))
    else $error("amp_buf: frame started into a half that is still being read");

  window_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_pending && (held_after_pop == 2'd2)))
    else $error("amp_buf: row returned with a full window");

endmodule
