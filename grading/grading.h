// Sequential fault simulation of the functional test
#pragma once

#include "../atpg/atpg.h"

#include <array>
#include <cstdint>
#include <string>
#include <unordered_map>
#include <vector>

namespace grading {

using atpg::Value;
using atpg::fail;

inline uint64_t unknown(Value v) { return ~(v.one | v.zero); }
inline Value value_and(Value a, Value b) { return Value{a.one & b.one, a.zero | b.zero}; }
inline Value value_or(Value a, Value b) { return Value{a.one | b.one, a.zero & b.zero}; }
inline Value value_mux(Value select, Value on, Value off) {
    return Value{(select.one & on.one) | (select.zero & off.one) | (on.one & off.one),
                 (select.one & on.zero) | (select.zero & off.zero) | (on.zero & off.zero)};
}

// Stuck bits of the lanes that carry a fault on one pin or net
struct Force {
    uint64_t one = 0;
    uint64_t zero = 0;
};

inline Value apply(Value v, Force f) { return Value{(v.one & ~f.zero) | f.one, (v.zero & ~f.one) | f.zero}; }

// Simulation model

struct Gate {
    int instance = -1;
    int output = -1;
    int output_pin = -1;
    int function = -1;                 // -1 for a pad buffer
    int latch = -1;                    // clock gate: inputs GATE, SCE, CLK
    int level = 0;
    std::vector<int> inputs;
    std::vector<int> input_pins;
};

enum FlopPin { FlopClock, FlopData, FlopScanData, FlopScanEnable, FlopReset, FlopOutput, FlopPinCount };

struct Flop {
    int instance = -1;
    std::array<int, FlopPinCount> net{};
    std::array<int, FlopPinCount> pin{};
};

enum SramControl { SramClock, SramEnable, SramWrite, SramRead, SramBistClock, SramBistEnable, SramBistMemoryEnable,
                   SramBistWrite, SramBistRead, SramControlCount };

struct SramPins {
    std::vector<int> net;
    std::vector<int> pin;
};

struct Sram {
    int instance = -1;
    std::string name;
    int words = 0;
    int bits = 0;
    int address_bits = 0;
    std::array<int, SramControlCount> control_net{};
    std::array<int, SramControlCount> control_pin{};
    SramPins address, data_in, bit_mask, bist_address, bist_data_in, bist_bit_mask, data_out;
};

struct Model {
    atpg::Library library;
    atpg::Netlist netlist;
    int nets = 0;
    std::vector<atpg::Function> functions;
    std::vector<Gate> gates;                       // in level order
    int top_level = 0;
    std::vector<Flop> flops;
    std::vector<Sram> srams;
    int latches = 0;
    std::vector<int> net_level;
    std::vector<std::vector<int>> gate_readers;    // per net
    std::vector<std::vector<int>> sequential_readers;   // per net: flop, or flops.size() + sram
    std::vector<int> reader_start;                 // both kinds of reader per net, sequential ones as -1 - element
    std::vector<int> readers;
    std::vector<int> gate_level;
    std::vector<int> driver_gate;                  // per net, -1 unless a gate drives it
    std::vector<int> driver_flop;
    std::vector<std::vector<int>> instance_gates;
    std::vector<int> instance_flop;
    std::vector<int> instance_sram;
    std::vector<std::pair<int, int>> constant_nets;   // net, value
    // Read registers: each wrapper's port register that takes A_DOUT at the end of a read
    struct ReadRegister {
        int flop = -1;
        int sram = -1;
        int bit = -1;
    };
    std::vector<ReadRegister> read_registers;
    // Nets of the clock network: from the clock pins of flops, clock gates and SRAMs back through
    // buffers, inverters, delay cells, pads, clock gates (their CLK) and clock multiplexers (A0, A1)
    std::vector<char> clock_net;
};

Model build_model(const std::string &liberty, const std::string &netlist_path);
std::string instance_type(const Model &model, int instance);

// Functional test

enum Event : char { EventNone = 0, EventDown = 'D', EventUp = 'U', EventLow = 'L', EventHigh = 'H', EventUnknown = 'X' };

struct Signal {
    std::string name;
    bool input = true;
    int net = -1;
    std::vector<std::string> waves;                // per wave code: one event per time of the table
};

struct FunctionalTest {
    std::string path;
    std::vector<Signal> signals;
    std::vector<int> times;                        // ps, sorted
    std::vector<std::string> periods;              // one wave code per signal
    int strobe_time = -1;
};

FunctionalTest read_functional_stil(const std::string &path, const Model &model);

// Faults

struct Fault {
    std::string scan_class;
    std::string instance_name;
    std::string pin_name;
    int value = 0;
    std::string unit;
    int members = 1;
    int instance = -1;
    int pin = -1;
    bool output = false;
    int net = -1;
    // result
    std::string grade;                             // NE, DF, PF, UF, or empty when not graded
    int period = -1;
    bool clock_capped = false;                     // a definite mismatch of a clock-network fault, kept as PF
};

std::vector<Fault> read_fault_list(const std::string &path, const Model &model);
std::vector<Fault> read_plant_list(const std::string &path, const Model &model, const std::vector<Fault> &scan_faults);

struct Constants {
    std::vector<int> net;                          // 0, 1, or -1
    std::vector<char> observable;                  // an effect on the net can reach state or an output
};

Constants functional_constants(const Model &model, const FunctionalTest &test);
bool no_effect(const Model &model, const Constants &constants, const Fault &fault);
std::vector<std::string> sram_pins_reached(const Model &model, const Fault &fault);

// Machines of 64 lanes

enum class Start { Background, Unknown };

struct SramState {
    std::vector<Value> memory;                     // words x bits
    std::vector<Value> data_out;
    Value clock_seen;
    std::vector<uint64_t> may_know;                // per lane, a bit per word that may hold a known bit
    Value bist_seen;                               // A_BIST_EN at the last edge
    uint64_t enabled_seen = 0;                     // lanes with A_MEN high or unknown at the last edge
};

struct LaneResult {
    int detected = -1;                             // first period with a definite mismatch
    bool possible = false;
};

class Machine {
public:
    Machine(const Model &model, Start start);
    void set_faults(const std::vector<const Fault *> &faults);
    void initialize();
    void run(const FunctionalTest &test, int first_period, int end_period, std::vector<LaneResult> &results,
             bool good_check, std::vector<std::string> *good_errors, uint64_t &unknown_strobes,
             std::vector<char> *good_unknown);
    uint64_t active = 0;                           // lanes whose strobes count
    uint64_t live = 0;                             // lanes kept exact, active ones and their copies
    int lanes = 0;
    void copy_lane(int destination, const Machine &source, int source_lane);
    void replace_fault(int lane, const Fault *old_fault, const Fault *new_fault);
    uint64_t evaluations = 0;

private:
    const Model &model;
    Start start;
    std::vector<Value> net;
    std::vector<Value> flop_state;
    std::vector<Value> flop_clock_seen;
    std::vector<Value> latch;
    std::vector<SramState> sram;
    std::vector<std::vector<int>> bucket;
    std::vector<char> queued;
    std::vector<int> pending;
    std::vector<char> pending_marked;
    std::vector<char> net_forced;
    std::unordered_map<int, Force> net_force;
    std::vector<char> instance_forced;
    std::unordered_map<int64_t, Force> pin_force;
    std::vector<Value> address, data, mask;
    std::vector<int> lane_result;
    std::vector<int> candidates;

    Value read_pin(int instance, int pin, int net_index) const;
    void set_net(int index, Value value);
    void evaluate(int gate);
    void settle();
    void sequential();
    Force &force_of(const Fault &fault);
    Value flop_next(int flop);
    void sram_edge(int index, std::vector<std::pair<int, Value>> &outputs);
    void sram_lane(int index, int lane, bool certain, std::vector<std::pair<int, Value>> &outputs);
};

}  // namespace grading
