// ============================================================================
// vbr_macro_count_pkg.sv  Macro access counters and fault injection
// ============================================================================
package vbr_macro_count_pkg;

  localparam int MACROS = 14;

  // Access counts, written by the macro models
  int unsigned reads  [MACROS] = '{default: 0};
  int unsigned writes [MACROS] = '{default: 0};
  int unsigned claims [MACROS] = '{default: 0};

  // Accesses per word and instance paths, written by the macro models
  int unsigned word_reads  [MACROS][256] = '{default: '{default: 0}};
  int unsigned word_writes [MACROS][256] = '{default: '{default: 0}};
  string       paths       [MACROS];

  // Stuck-at-1 read fault, set by the testbench
  int fault_macro   = -1;
  int fault_address = 0;
  int fault_bit     = 0;

  function automatic bit contains(string path, string key);
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Index in BIST_MAP order, from the instance path
  function automatic int macro_id(string path);
    string keys [MACROS];
    keys = '{"buf0", "buf1", "lane0", "lane1", "map0", "map1",
             "bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7"};
    for (int index = MACROS - 1; index >= 0; index--) begin
      if (contains(path, keys[index])) begin
        return index;
      end
    end
    return -1;
  endfunction

  // per-word counts, cleared by loops: an aggregate clear expands to one
  // assignment a word in Verilator's C++
  function automatic void clear_words();
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = 0; word < 256; word++) begin
        word_reads[macro][word]  = 0;
        word_writes[macro][word] = 0;
      end
    end
  endfunction

endpackage
