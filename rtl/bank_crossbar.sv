// Bank crossbar over the sixteen slot banks, with per-bank arbitration and one fixed read latency
//
// Each bank takes one request a cycle. The L5 slot write always wins its bank, and a read that loses is not granted,
// so the release engine holds it and retries in the next cycle. Each half of the bank field (one channel between two
// columns of four banks) has its own bank-side request and data registers, and one return register in mid-field
// merges the halves, which gives every bank the same five cycles from the granted request to the requester's register.
module bank_crossbar
  import reorder_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic test_mode,

  // slot writes from L5
  input  logic write_valid,
  input  logic [3:0] write_bank,
  input  logic [7:0] write_row,
  input  slot_t write_data,

  // slot reads from the release engine
  input  logic read_valid,
  input  logic [3:0] read_bank,
  input  logic [7:0] read_row,
  output logic read_granted,
  output slot_t read_data
);

  localparam int HALF_BANKS = BANKS / 2;
  localparam int READ_LATENCY = 5;

  // reset copy
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // arbitration
  assign read_granted = read_valid && !(write_valid && write_bank == read_bank);

  // SRAM outputs by bank, for the latency check
  slot_t bank_word [BANKS];

  // channels
  logic [1:0] channel_valid;
  slot_t channel_data [2];

  for (genvar h = 0; h < 2; h++) begin : channel
    logic write_here;
    logic read_here;
    logic [HALF_BANKS-1:0] request_valid;
    logic [HALF_BANKS-1:0] request_write;
    logic [HALF_BANKS-1:0] read_pending;
    logic [7:0] write_row_held;
    logic [7:0] read_row_held;
    slot_t write_data_held;
    slot_t ram_data [HALF_BANKS];
    slot_t merged;
    logic data_valid;
    slot_t data;
    logic request_enable;
    logic data_enable;
    logic request_clk;
    logic data_clk;

    assign write_here = write_valid && write_bank[3] == 1'(h);
    assign read_here = read_granted && read_bank[3] == 1'(h);

    // clock gates
    assign request_enable = !reset_n || write_here || read_here || (|request_valid) || (|read_pending) || data_valid;
    assign data_enable = !reset_n || (|read_pending);

    clock_gate request_gate (
      .clk(clk),
      .enable(request_enable),
      .test_enable(test_enable),
      .gated_clk(request_clk)
    );

    clock_gate data_gate (
      .clk(clk),
      .enable(data_enable),
      .test_enable(test_enable),
      .gated_clk(data_clk)
    );

    // bank-side request registers
    always_ff @(posedge request_clk) begin
      if (!reset_n) begin
        request_valid <= '0;
        read_pending <= '0;
        data_valid <= 1'b0;
      end else begin
        for (int i = 0; i < HALF_BANKS; i++) begin
          request_valid[i] <= (write_here && write_bank[2:0] == 3'(i)) || (read_here && read_bank[2:0] == 3'(i));
        end
        read_pending <= request_valid & ~request_write;
        data_valid <= |read_pending;
      end
    end

    always_ff @(posedge request_clk) begin
      for (int i = 0; i < HALF_BANKS; i++) begin
        request_write[i] <= write_here && write_bank[2:0] == 3'(i);
      end
      write_row_held <= write_row;
      read_row_held <= read_row;
      write_data_held <= write_data;
    end

    // banks, each with its own SRAM clock gate
    for (genvar i = 0; i < HALF_BANKS; i++) begin : bank
      logic ram_enable;
      logic ram_clk;
      logic [7:0] address;

      assign ram_enable = !reset_n || request_valid[i];
      assign address = request_write[i] ? write_row_held : read_row_held;

      clock_gate ram_gate (
        .clk(clk),
        .enable(ram_enable),
        .test_enable(test_enable),
        .gated_clk(ram_clk)
      );

      bank_ram ram (
        .clk(ram_clk),
        .test_mode(test_mode),
        .chip_enable(request_valid[i]),
        .write_enable(request_write[i]),
        .address(address),
        .write_data(write_data_held),
        .read_data(ram_data[i])
      );

      // a granted read reaches this SRAM with its row one cycle later
      read_at_bank: assert property (@(negedge clk) disable iff (!reset_n)
        $past(read_granted) && $past(read_bank) == 4'(HALF_BANKS * h + i)
        |-> request_valid[i] && !request_write[i] && address == $past(read_row));

      assign bank_word[HALF_BANKS * h + i] = ram_data[i];
    end

    // bank-side data register
    // At most one bank of the channel was read, so an AND-OR merge of the macro outputs is enough.
    always_comb begin
      merged = '0;
      for (int i = 0; i < HALF_BANKS; i++) begin
        merged = merged | (ram_data[i] & {64{read_pending[i]}});
      end
    end

    always_ff @(posedge data_clk) begin
      data <= merged;
    end

    assign channel_valid[h] = data_valid;
    assign channel_data[h] = data;
  end

  // mid-field return register
  logic return_enable;
  logic return_clk;
  slot_t return_data;

  assign return_enable = !reset_n || (|channel_valid);

  clock_gate return_gate (
    .clk(clk),
    .enable(return_enable),
    .test_enable(test_enable),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= (channel_data[0] & {64{channel_valid[0]}}) | (channel_data[1] & {64{channel_valid[1]}});
  end

  assign read_data = return_data;

  // read latency
  // A read granted in cycle t has its SRAM word on read_data in t+4, so the requester's register holds it from t+5,
  // for every bank. The checks sample on the falling edge, because every register here is on a gated clock that a
  // simulator may update after the rising edge of clk. They take $past only of signals at this level, because the
  // simulator in use (Verilator 5.046) shares one $past register between generate scopes that name one local signal.
  for (genvar b = 0; b < BANKS; b++) begin : latency
    read_latency: assert property (@(negedge clk) disable iff (!reset_n)
      $past(read_granted, READ_LATENCY - 1) && $past(read_bank, READ_LATENCY - 1) == 4'(b)
      |-> read_data == $past(bank_word[b], READ_LATENCY - 3));
  end

endmodule
