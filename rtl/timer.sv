// Tick prescaler, tick count and idle sweep requests
module timer (
  input  logic clk,
  input  logic sweep_clk,
  input  logic rst_n,
  input  logic [15:0] tick_prescale,
  output logic tick,
  output logic [14:0] now,
  output logic sweep_valid,
  output logic [5:0] sweep_set,
  input  logic sweep_grant
);

  // reset copy
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // prescaler
  logic [15:0] prescale_count;
  logic period_end;

  assign period_end = prescale_count >= tick_prescale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescale_count <= '0;
      tick <= 1'b0;
      now <= '0;
    end else begin
      tick <= period_end;
      if (period_end) begin
        prescale_count <= '0;
        now <= now + 15'd1;
      end else begin
        prescale_count <= prescale_count + 16'd1;
      end
    end
  end

  // idle sweep
  // A tick that finds the previous set still waiting for its grant is skipped, so a busy arbiter only slows the sweep.
  // The sweep runs on the pipeline's gated clock, which grants it and opens on every tick and while a sweep waits.
  // It walks with eviction off as well, because it also marks contexts whose idle age has reached 4,096 ticks.
  always_ff @(posedge sweep_clk) begin
    if (!reset_n) begin
      sweep_valid <= 1'b0;
      sweep_set <= '0;
    end else begin
      if (sweep_valid && sweep_grant) begin
        sweep_set <= sweep_set + 6'd1;
      end
      if (tick) begin
        sweep_valid <= 1'b1;
      end else if (sweep_grant) begin
        sweep_valid <= 1'b0;
      end
    end
  end

endmodule
