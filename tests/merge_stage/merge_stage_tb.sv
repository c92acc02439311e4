module merge_stage_tb;
  import lro_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [1:0]   agg_valid;
  logic [511:0] agg_data;
  logic [1:0]   agg_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready;
  logic         upstream_ready;

  always #1 clk = ~clk;

  lro_merge_stage #(
    .STAGE(0)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .agg_valid     (agg_valid),
    .agg_data      (agg_data),
    .agg_ready     (agg_ready),
    .upstream_valid(1'b0),
    .upstream_data ('0),
    .upstream_ready(upstream_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready)
  );

  // settings
  int seed;
  int cycles;
  int max_length;
  int stall_north;
  int stall_south;
  int stall_pct [2];
  int pause_permille;
  int ready_pct;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4;
    if (!$value$plusargs("stall=%d", stall_north)) stall_north = 0;
    if (!$value$plusargs("stall_south=%d", stall_south)) stall_south = stall_north;
    stall_pct[0] = stall_north;
    stall_pct[1] = stall_south;
    if (!$value$plusargs("pause=%d", pause_permille)) pause_permille = 0;
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 100;
    void'($urandom(seed));
  end

  // slice models
  // a beat carries its slice, aggregate and index in the fields that the stage does not read
  logic         grant_q [2];
  logic         hold_q [2];
  logic [255:0] register_q [2];
  logic         register_valid_q [2];
  int           aggregate [2];
  int           index [2];
  int           length [2];

  function automatic logic [255:0] beat(int slice, int number, int position, int size);
    logic [255:0] word = '0;
    word[96 + STATUS_COMPLETE] = 1'b1;
    word[96 + STATUS_SOB] = (position == 0);
    word[96 + STATUS_EOB] = (position == size - 1);
    word[31:0] = slice;
    word[63:32] = number;
    word[95:64] = position;
    return word;
  endfunction

  assign agg_valid = {register_valid_q[1], register_valid_q[0]};
  assign agg_data = {register_q[1], register_q[0]};

  for (genvar s = 0; s < 2; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (rst) begin
        grant_q[s] <= 1'b0;
        hold_q[s] <= 1'b0;
        register_valid_q[s] <= 1'b0;
        aggregate[s] <= 0;
        index[s] <= 0;
        length[s] <= 1 + $urandom % max_length;
      end else begin
        grant_q[s] <= agg_ready[s];
        if ($urandom % 1000 < pause_permille) begin
          hold_q[s] <= ~hold_q[s];
        end
        if ((~register_valid_q[s] | grant_q[s]) & ~hold_q[s] & ($urandom % 100 >= stall_pct[s])) begin
          register_valid_q[s] <= 1'b1;
          register_q[s] <= beat(s, aggregate[s], index[s], length[s]);
          if (index[s] == length[s] - 1) begin
            index[s] <= 0;
            aggregate[s] <= aggregate[s] + 1;
            length[s] <= 1 + $urandom % max_length;
          end else begin
            index[s] <= index[s] + 1;
          end
        end else if (grant_q[s]) begin
          register_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_ready <= ($urandom % 100) < ready_pct;
  end

  // output checks
  int   errors;
  int   beats;
  int   both_busy;
  int   both_busy_beats;
  int   count [2];
  int   expected [2];
  int   largest_difference;
  logic in_aggregate;
  int   current_slice;
  int   current_aggregate;
  int   next_index;
  int   out_slice;
  int   out_aggregate;
  int   out_index;
  int   difference;

  assign out_slice = out_data[31:0];
  assign out_aggregate = out_data[63:32];
  assign out_index = out_data[95:64];
  assign difference = count[0] - count[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 0;
      beats <= 0;
      both_busy <= 0;
      both_busy_beats <= 0;
      count[0] <= 0;
      count[1] <= 0;
      expected[0] <= 0;
      expected[1] <= 0;
      largest_difference <= 0;
      in_aggregate <= 1'b0;
    end else begin
      if (register_valid_q[0] & register_valid_q[1] & out_ready) begin
        both_busy <= both_busy + 1;
        both_busy_beats <= both_busy_beats + (out_valid ? 1 : 0);
      end
      if (pause_permille == 0 && (difference > largest_difference || -difference > largest_difference)) begin
        largest_difference <= difference < 0 ? -difference : difference;
      end
      if (out_valid & out_ready) begin
        beats <= beats + 1;
        count[out_slice] <= count[out_slice] + 1;
        if (in_aggregate && (out_slice != current_slice || out_aggregate != current_aggregate || out_index != next_index)) begin
          errors <= errors + 1;
          $display("ERROR at %0t: slice %0d aggregate %0d beat %0d in_aggregate slice %0d aggregate %0d at beat %0d",
                   $time, out_slice, out_aggregate, out_index, current_slice, current_aggregate, next_index);
        end
        if (!in_aggregate && (out_index != 0 || out_aggregate != expected[out_slice])) begin
          errors <= errors + 1;
          $display("ERROR at %0t: slice %0d aggregate %0d beat %0d, expected aggregate %0d beat 0",
                   $time, out_slice, out_aggregate, out_index, expected[out_slice]);
        end
        current_slice <= out_slice;
        current_aggregate <= out_aggregate;
        next_index <= out_index + 1;
        in_aggregate <= !out_data[96 + STATUS_EOB];
        if (out_data[96 + STATUS_EOB]) begin
          expected[out_slice] <= out_aggregate + 1;
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (cycles) @(posedge clk);
    $display("seed %0d, aggregates of 1 to %0d beats, stall %0d/%0d%%, pauses %0d, ready %0d%%: %0d beats in %0d cycles",
             seed, max_length, stall_pct[0], stall_pct[1], pause_permille, ready_pct, beats, cycles);
    $display("RESULT beats_per_busy_cycle %0.3f largest_difference %0d errors %0d",
             both_busy == 0 ? 0.0 : real'(both_busy_beats) / both_busy, largest_difference, errors);
    $finish;
  end

endmodule
