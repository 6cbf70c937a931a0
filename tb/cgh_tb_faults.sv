// Memory faults for the bench's macro models

`timescale 1ns/1ps

package cgh_tb_faults;

  // macro kinds
  localparam int FIELD = 0;
  localparam int TARGET = 1;
  localparam int DELAY64 = 2;
  localparam int DELAY32 = 3;
  localparam int KINDS = 4;

  // A fault acts in every macro of its kind, so a memory test fails all eight flags of that
  // kind. A bridge joins data bits bit and bit + 1 of the word at one address as a wired AND. A
  // stuck cell reads its value at one address and bit. A coupled cell is inverted when either
  // cell beside it in its bit column, at the address below or above, is written from !rising to
  // rising.
  bit bridge_on [KINDS] = '{default: 1'b0};
  int bridge_address [KINDS] = '{default: 0};
  int bridge_bit [KINDS] = '{default: 0};
  bit stuck_on [KINDS] = '{default: 1'b0};
  int stuck_address [KINDS] = '{default: 0};
  int stuck_bit [KINDS] = '{default: 0};
  bit stuck_value [KINDS] = '{default: 1'b0};
  bit couple_on [KINDS] = '{default: 1'b0};
  int couple_address [KINDS] = '{default: 0};
  int couple_bit [KINDS] = '{default: 0};
  bit couple_rising [KINDS] = '{default: 1'b0};

  function automatic void clear();
    for (int kind = 0; kind < KINDS; kind++) begin
      bridge_on[kind] = 1'b0;
      stuck_on[kind] = 1'b0;
      couple_on[kind] = 1'b0;
    end
  endfunction

  // word as the cells keep it
  function automatic logic [127:0] written(input int kind, input int address, input logic [127:0] data);
    logic joined;
    if (bridge_on[kind] && address == bridge_address[kind]) begin
      joined = data[bridge_bit[kind]] & data[bridge_bit[kind] + 1];
      data[bridge_bit[kind]] = joined;
      data[bridge_bit[kind] + 1] = joined;
    end
    return data;
  endfunction

  // word as the read port gives it
  function automatic logic [127:0] read(input int kind, input int address, input logic [127:0] data);
    if (stuck_on[kind] && address == stuck_address[kind]) begin
      data[stuck_bit[kind]] = stuck_value[kind];
    end
    return data;
  endfunction

  // a write that inverts the coupled cell
  function automatic bit aggressor(input int kind, input int address, input logic [127:0] old_word,
                                   input logic [127:0] new_word);
    if (!couple_on[kind] || (address != couple_address[kind] - 1 && address != couple_address[kind] + 1)) begin
      return 1'b0;
    end
    return old_word[couple_bit[kind]] != new_word[couple_bit[kind]] && new_word[couple_bit[kind]] == couple_rising[kind];
  endfunction

  function automatic int victim(input int kind);
    return couple_address[kind];
  endfunction

  function automatic logic [127:0] inverted(input int kind, input logic [127:0] data);
    data[couple_bit[kind]] = !data[couple_bit[kind]];
    return data;
  endfunction

endpackage
