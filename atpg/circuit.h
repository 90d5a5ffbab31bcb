// Simulation model, fault list and pattern data
#pragma once

#include "atpg.h"

#include <array>
#include <random>
#include <set>

namespace atpg {

enum class Source : uint8_t { Gate, Input, Constant0, Constant1, FlopOutput, SramOutput, Undriven };
enum class GateKind : uint8_t { Logic, Buffer, ClockGate };
enum FlopPin { PinClock, PinData, PinScanData, PinScanEnable, PinReset, PinOutput, FlopPinCount };

struct Gate {
    GateKind kind = GateKind::Logic;
    int instance = -1;
    int function = -1;
    int output = -1;
    int output_pin = -1;
    int level = 0;
    int clock_gate = -1;               // index of the latch for clock gates
    std::vector<int> inputs;           // nets
    std::vector<int> input_pins;       // instance pins, -1 for pad buffers
};

struct Flop {
    int instance = -1;
    std::array<int, FlopPinCount> net{};
    int chain = -1;
    int position = -1;
    bool falling = false;
    int parity_in = 0;                 // inversion from scan_in to this cell
    int parity_out = 0;                // inversion from this cell to the scan output
};

struct NetReaders {
    std::vector<std::pair<int, int>> gates;   // gate, input position
    std::vector<std::pair<int, int>> flops;   // flop, pin
    int pin_count = 0;                        // every reading pin, pads and macros included
};

enum class FaultClass : uint8_t { UD, DS, DC, TI, UU, BL, RE, AU, AB, PT };
const char *class_name(FaultClass fault_class);

struct Fault {
    int instance = -1;
    int pin = -1;                      // pin of the cell type
    int value = 0;
    int net = -1;                      // net at the pin, -1 when unconnected
    bool output = false;
    int representative = -1;           // collapsed class
    int members = 1;
    FaultClass fault_class = FaultClass::UD;
    int pattern = -1;
    bool shift_path = false;
    std::string note;
};

// Where a fault acts in the simulation model
struct FaultSite {
    int stem_net = -1;                                // stuck net
    std::vector<std::pair<int, int>> gate_inputs;     // gate, input position
    int flop = -1;
    int flop_pin = -1;
    int value = 0;
};

struct Chain {
    std::vector<int> flops;            // position 0 first
    int scan_in_port = -1;
    int scan_out_port = -1;
    int scan_in_net = -1;
    int scan_out_net = -1;
    int out_parity = 0;
};

struct Circuit {
    const Library *library = nullptr;
    Netlist netlist;
    std::vector<Function> functions;
    int buffer_function = -1;
    int clock_gate_function = -1;      // CLK & (GATE | SCE), for sensitization
    std::vector<Source> source;
    std::vector<int> driver;           // gate driving each net
    std::vector<int> source_nets;      // nets not driven by a gate
    std::vector<int> net_flop;
    std::vector<NetReaders> readers;
    std::vector<Gate> gates;           // in level order
    std::vector<int> level_start;      // first gate of each level
    int levels = 0;
    std::vector<Flop> flops;
    std::vector<int> flop_of_instance;
    std::vector<std::vector<int>> gates_of_instance;
    int clock_gate_count = 0;
    std::vector<Chain> chains;
    int longest_chain = 0;

    // Test ports
    int clock_net = -1;
    std::vector<int> input_ports;      // every input port, in port order
    std::vector<int> output_ports;
    std::vector<int> free_inputs;      // ports set by a pattern
    std::vector<int> strobed_outputs;  // ports strobed in capture
    std::map<std::string, int> port_by_name;
    std::vector<uint8_t> is_output_net;

    // Networks
    std::vector<uint8_t> clock_net_flag;
    std::vector<int> clock_gates_list; // gates of the clock network, in level order
    std::vector<uint8_t> frame1_gate;  // gates evaluated after the rising edge
    std::vector<uint8_t> frame2_gate;  // gates evaluated after the falling edge
    std::vector<uint8_t> shift_net;    // nets that can disturb shifting
    std::vector<Value> constant;       // value in every test period (all bits alike)
    std::vector<Value> shift_constant; // value in every shift period

    std::vector<Fault> faults;
    std::vector<int> collapsed;        // representatives
    std::vector<std::string> unit_of_instance;

    int port(const std::string &name) const {
        auto found = port_by_name.find(name);
        return found == port_by_name.end() ? -1 : found->second;
    }
    const CellType &type_of(int instance) const { return library->types[netlist.instances[instance].type]; }
    FaultSite site(const Fault &fault) const;
};

Circuit build_circuit(const Library &library, Netlist netlist, const std::vector<ChainCell> &chain_cells);
void build_faults(Circuit &circuit);
void assign_units(Circuit &circuit);

// Pattern: loaded value of every chain flop and value of every free input
struct Pattern {
    std::vector<uint8_t> load;         // by flop index, chain flops only are used
    std::vector<uint8_t> inputs;       // by free input index
    bool reset = false;
    int pulses = 1;                    // capture periods with a clock pulse
};

struct Frames {
    std::vector<Value> net[3];
    std::vector<Value> latch[3];
    std::vector<Value> q[3];           // before capture, after the rising edge, after the falling edge
    std::vector<Value> loaded;         // before any asynchronous reset
    bool reset = false;
};

// Good machine
void evaluate(const Circuit &circuit, std::vector<Value> &net, const std::vector<Value> &q,
              const std::vector<Value> &previous_latch, std::vector<Value> &latch, const std::vector<int> *subset);
Value capture_value(Value clock_before, Value clock_after, Value data, Value scan_data, Value scan_enable, Value q);
Value reset_value(Value reset, Value q);
void simulate_batch(const Circuit &circuit, const std::vector<const Pattern *> &patterns, Frames &frames);

// Fault simulation of a batch of captures; returns the patterns that detect each fault
struct FaultSimulator;
FaultSimulator *new_fault_simulator(const Circuit &circuit);
void delete_fault_simulator(FaultSimulator *simulator);
uint64_t simulate_fault(FaultSimulator *simulator, const Frames &frames, const FaultSite &site);

// Inversions along every chain, from the shift-mode logic
void trace_chains(Circuit &circuit);

// Chain test: faults detected at a scan output while loading and unloading the chain test;
// per candidate 0 not seen, 1 seen, 2 hidden by unknown values
struct ShiftResult {
    std::vector<std::string> expected;          // per chain, L/H/X by shift period of the unload
    std::vector<std::string> load;              // si strings of the chain test
};
ShiftResult chain_test(const Circuit &circuit, const std::vector<int> &candidates, std::vector<uint8_t> &detected,
                       int threads);

// The same faulty machines with the load of pattern 0 on the scan inputs during the chain test unload
void recheck_chain_test(const Circuit &circuit, const ShiftResult &chain_test, const std::vector<std::string> &unload_in,
                        const std::vector<int> &candidates, std::vector<uint8_t> &detected, int threads);

// Pattern 0 shifted in, captured and shifted out must give what the capture simulation expects
struct FirstPattern {
    const Pattern *pattern = nullptr;
    std::vector<std::string> load;       // si strings
    std::vector<std::string> expected;   // so strings of its unload
};
void check_first_pattern(const Circuit &circuit, const ShiftResult &chain_test, const FirstPattern &first);

// Deterministic search
struct SearchResult {
    enum Status { Found, Untestable, Aborted } status = Aborted;
    std::vector<int> load;             // by flop, -1 for don't care
    std::vector<int> inputs;           // by free input, -1 for don't care
    int backtracks = 0;
};
struct SearchModel;
SearchModel *new_search_model(const Circuit &circuit);
void delete_search_model(SearchModel *model);
SearchResult search(SearchModel *model, const Fault &fault, bool sram_free, int backtrack_limit);

// SRAM macro pins as nets, -1 where unconnected; buses by bit, bit 0 first
struct SramMacro {
    int instance = -1;
    std::string name;
    int clock = -1, enable = -1, write = -1, read = -1;
    std::vector<int> address, data_in, mask, data_out;
    int bist_clock = -1, bist_enable = -1, bist_memory_enable = -1, bist_write = -1, bist_read = -1;
    std::vector<int> bist_address, bist_data_in, bist_mask;
    int bist_enable_flop = -1;         // scan cell that drives A_BIST_EN, -1 if none
    int bist_enable_next = -1;         // the chain cell it shifts into
};
std::vector<SramMacro> find_srams(const Circuit &circuit);

// Multi-pulse capture with the SRAM model: one pattern, its good machine or 64 faulty machines
struct MultiResponse {
    std::vector<Value> outputs;        // strobed outputs, first period
    std::vector<Value> unload;         // by flop, after the last pulse
    std::vector<std::string> violations;   // A_BIST_EN rule, good machine
};
struct MultiSimulator;
MultiSimulator *new_multi_simulator(const Circuit &circuit, const std::vector<SramMacro> &srams);
void delete_multi_simulator(MultiSimulator *simulator);
void simulate_multi_good(MultiSimulator *simulator, const Pattern &pattern, MultiResponse &response);
// Bits of the faults (one per site) with a definite difference, and those with only an unknown faulty value
void simulate_multi_faults(MultiSimulator *simulator, const Pattern &pattern, const MultiResponse &good,
                           const std::vector<FaultSite> &sites, uint64_t &detected, uint64_t &possible);

// Search over several capture periods
struct SequenceRequest {
    const Fault *fault = nullptr;      // effect must reach one of 'observe'
    std::vector<int> observe;
    std::vector<std::pair<int, int>> values;           // node, value
    std::vector<std::array<int, 3>> relations;         // node, node, 1 equal or 0 different
    std::vector<std::pair<int, int>> fixed_loads;      // flop, value
    int backtrack_limit = 1000;
};
SearchModel *new_sequential_model(const Circuit &circuit, int periods);
int sequential_node(const SearchModel *model, int period, int net);
SearchResult search_sequence(SearchModel *model, const SequenceRequest &request);

template <typename Body>
void parallel_for(int count, int threads, Body body);

}  // namespace atpg

#include <atomic>
#include <mutex>
#include <thread>

template <typename Body>
void atpg::parallel_for(int count, int threads, Body body) {
    if (threads <= 1 || count < 2) {
        for (int i = 0; i < count; i++) body(i, 0);
        return;
    }
    std::atomic<int> next{0};
    std::vector<std::thread> workers;
    std::exception_ptr error;
    std::mutex error_lock;
    for (int t = 0; t < threads; t++) {
        workers.emplace_back([&, t]() {
            try {
                for (int i = next++; i < count; i = next++) body(i, t);
            } catch (...) {
                std::lock_guard<std::mutex> guard(error_lock);
                if (!error) error = std::current_exception();
            }
        });
    }
    for (auto &worker : workers) worker.join();
    if (error) std::rethrow_exception(error);
}
