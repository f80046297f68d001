#!/usr/bin/env python3
"""Copy of bank_crossbar behind a wrapper that plants a fault chosen at run time

Usage: bank_latency_fault.py IN OUT

The copy renames the crossbar to bank_crossbar_core, and the wrapper takes its name and ports. The fault is
chosen by a plusarg of the simulation: +fault=late (one more register on the read data), +fault=bank (bank 12
one cycle late) or +fault=stuck (row bit 3 of bank 9 stuck low). Without the plusarg the wrapper passes
everything through.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

header = re.search(r'^module bank_crossbar\b(.*?^\);)', text, re.M | re.S)
if header is None:
    sys.exit('bank_latency_fault: no bank_crossbar module header in ' + source)
core = text[:header.start()] + 'module bank_crossbar_core' + text[header.start() + len('module bank_crossbar'):]

wrapper = '''
module bank_crossbar''' + header.group(1) + '''

  bit late;
  bit bank_late;
  bit stuck;
  string fault;

  logic [7:0] core_write_row;
  logic [7:0] core_read_row;
  slot_t core_read_data;
  slot_t delayed_read_data;
  logic [4:0] granted [1:5];

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    late = fault == "late";
    bank_late = fault == "bank";
    stuck = fault == "stuck";
  end

  // row bit 3 of bank 9 stuck low
  assign core_write_row = stuck && write_bank == 4'd9 ? write_row & 8'hf7 : write_row;
  assign core_read_row = stuck && read_bank == 4'd9 ? read_row & 8'hf7 : read_row;

  bank_crossbar_core core (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(core_write_row),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(core_read_row),
    .read_granted(read_granted),
    .read_data(core_read_data)
  );

  // The crossbar's read data carries the word of the read granted four cycles before, so the grants are
  // delayed to find the words of bank 12.
  always_ff @(posedge clk) begin
    delayed_read_data <= core_read_data;
    granted[1] <= {read_valid && read_granted, read_bank};
    for (int i = 2; i <= 5; i++) granted[i] <= granted[i - 1];
  end

  always_comb begin
    read_data = core_read_data;
    if (late) read_data = delayed_read_data;
    if (bank_late && granted[4] == 5'h1c) read_data = '0;
    if (bank_late && granted[5] == 5'h1c) read_data = delayed_read_data;
  end

endmodule
'''
open(target, 'w').write(core + wrapper)
print(f'bank_latency_fault: {target} holds bank_crossbar_core and the fault wrapper')
