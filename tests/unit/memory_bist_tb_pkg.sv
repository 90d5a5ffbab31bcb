// Memory faults and shared state of the memory test bench
package memory_bist_tb_pkg;

  localparam int MACROS = 8;

  typedef enum {
    NoFault,
    StuckAt,
    Transition,
    OutputStuckAt,
    AddressNone,
    AddressShared,
    AddressDouble,
    CouplingInversion,
    CouplingIdempotent,
    CouplingState
  } fault_kind_t;

  // The victim is the cell (word, bit). An address fault acts on address
  // word, with other_word as the second word. A coupling fault has its
  // aggressor at (other_word, other_bit).
  // rising: the transition that fails or that couples.
  // value: the stuck or forced value, the value that an address without a
  // word reads in every bit, or with AddressDouble 1 for a wired OR of the two
  // words and 0 for a wired AND.
  // state: the aggressor value that forces the victim in a state coupling.
  typedef struct {
    fault_kind_t kind;
    int word;
    int bit_index;
    int other_word;
    int other_bit;
    bit rising;
    bit value;
    bit state;
  } fault_t;

  localparam fault_t NONE = '{kind: NoFault, default: 0};

  fault_t planted[MACROS] = '{default: NONE};

  // Injection field of the running test: [3] on, [2:0] macro
  logic [3:0] inject = 4'd0;

  // Counts of the pin checks, by macro
  int tests[MACROS] = '{default: 0};
  int compares[MACROS] = '{default: 0};
  int mismatches[MACROS] = '{default: 0};
  int read_write_pairs[MACROS] = '{default: 0};
  int claimed[MACROS] = '{default: 0};
  int released[MACROS] = '{default: 0};

  function automatic string describe(input fault_t fault);
    case (fault.kind)
      NoFault: return "no fault";
      StuckAt: return $sformatf("stuck-at-%0d of word %0d bit %0d", fault.value, fault.word, fault.bit_index);
      Transition: return $sformatf("%s transition fault of word %0d bit %0d",
                                   fault.rising ? "rising" : "falling", fault.word, fault.bit_index);
      OutputStuckAt: return $sformatf("A_DOUT[%0d] stuck at %0d", fault.bit_index, fault.value);
      AddressNone: return $sformatf("address %0d reaching no word (reads all %0d)", fault.word, fault.value);
      AddressShared: return $sformatf("address %0d reaching word %0d, which address %0d reaches too",
                                      fault.word, fault.other_word, fault.other_word);
      AddressDouble: return $sformatf("address %0d reaching words %0d and %0d (wired %s)",
                                      fault.word, fault.word, fault.other_word, fault.value ? "OR" : "AND");
      CouplingInversion: return $sformatf("inversion coupling, %s of word %0d bit %0d inverts word %0d bit %0d",
                                          fault.rising ? "rise" : "fall", fault.other_word, fault.other_bit,
                                          fault.word, fault.bit_index);
      CouplingIdempotent: return $sformatf("idempotent coupling, %s of word %0d bit %0d sets word %0d bit %0d to %0d",
                                           fault.rising ? "rise" : "fall", fault.other_word, fault.other_bit,
                                           fault.word, fault.bit_index, fault.value);
      default: return $sformatf("state coupling, word %0d bit %0d at %0d holds word %0d bit %0d at %0d",
                                fault.other_word, fault.other_bit, fault.state, fault.word, fault.bit_index,
                                fault.value);
    endcase
  endfunction

  // Errors of every part of the bench. Only the first few reports of each
  // check are printed, so that one failure cannot hide the others.
  int errors = 0;
  int reported[string];

  function automatic void report(input string check, input string detail = "");
    errors++;
    if (!reported.exists(check)) reported[check] = 0;
    reported[check]++;
    if (reported[check] <= 3) begin
      $error("memory_bist: %s%s at %0t", check, detail, $realtime);
    end
    if (errors == 20) begin
      $error("memory_bist: FAIL, stopped at %0d errors", errors);
      $finish;
    end
  endfunction

endpackage
