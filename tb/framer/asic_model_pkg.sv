// Controls and status of the ASIC receiver model
package asic_model_pkg;

  typedef struct packed {
    int   consume_ns;     // one codeword used per period, 0 stops use
    int   symbol_ns;      // symbol period
    int   bit_ps;         // return bit period, 40000 nominal
    logic stall;          // stop using codewords, timing goes on
    logic timing_off;     // no symbol starts, queue dropped
    logic inject_crc;     // each change spoils the CRC-8 of the next message
    logic inject_count;   // each change sends a wild count with a good CRC-8
    int   subcarriers;    // N_sc of the map file, 0 leaves the maps unused
  } asic_control_t;

  typedef struct packed {
    logic aligned;
    int   align_losses;
    int   bursts;
    int   crc_errors;
    int   codewords;
    int   symbols;
    int   flushes;
    int   held;
    int   consumed;
    int   underruns;
    int   overflows;
    int   messages;
    int   items;          // lines written to the log
    int   last_seq;
    int   last_info_len;
    int   last_info_crc;  // CRC-32 of the information bytes of the last codeword
    int   last_symbol;
    int   late_descriptors;  // descriptors of a symbol that had already begun
    int   late_worst_ns;     // the latest of them into its symbol
  } asic_status_t;

endpackage
