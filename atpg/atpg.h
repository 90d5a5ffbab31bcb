// Stuck-at pattern generator for the scan chains of the chip
#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

[[noreturn]] void fail(const std::string &message);

// Three-valued signal of 64 patterns: bit i of one (zero) is set when pattern i is surely 1 (0)
struct Value {
    uint64_t one = 0;
    uint64_t zero = 0;
    bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Value &other) const { return !(*this == other); }
};

inline Value value_x() { return Value{0, 0}; }
inline Value value_const(int bit) { return bit ? Value{~0ull, 0} : Value{0, ~0ull}; }
inline Value value_not(Value a) { return Value{a.zero, a.one}; }
inline uint64_t differ(Value good, Value bad) { return (good.one & bad.zero) | (good.zero & bad.one); }
inline Value value_merge(Value a, Value b) { return Value{a.one & b.one, a.zero & b.zero}; }
inline Value value_select(uint64_t mask, Value on, Value off) {
    return Value{(on.one & mask) | (off.one & ~mask), (on.zero & mask) | (off.zero & ~mask)};
}

// Cube over at most six function inputs: care bits and their required values
struct Cube {
    uint8_t care = 0;
    uint8_t polarity = 0;
};

// One output of a cell as its prime implicants, which make three-valued evaluation exact
struct Function {
    int inputs = 0;
    uint64_t table = 0;
    std::vector<Cube> on_primes;
    std::vector<Cube> off_primes;
    void build();
    int eval_scalar(const int *input_values) const;   // 0, 1 or 2 for X
};

Function function_from_expression(const std::string &expression, const std::vector<std::string> &input_names);
Function function_from_table(int inputs, uint64_t table);

enum class CellKind { Logic, Tie, ScanFlop, ClockGate, PadInput, PadOutput, PadOther, Sram, Physical, Unsupported };

struct CellType {
    std::string name;
    CellKind kind = CellKind::Unsupported;
    std::vector<std::string> pins;
    std::vector<bool> pin_output;
    std::vector<int> input_pins;           // function input order for logic cells
    std::vector<int> output_pins;
    std::vector<Function> functions;       // one per output pin
    int tie_value = -1;
    std::string unsupported_reason;
    int pin_index(const std::string &pin) const;
};

struct Library {
    std::vector<CellType> types;
    std::unordered_map<std::string, int> by_name;
    int find(const std::string &name) const;
};

Library read_liberty(const std::string &path);

// Flat netlist
struct Instance {
    std::string name;
    int type = -1;
    std::vector<int> pin_net;              // per type pin, -1 when unconnected
};

struct Port {
    std::string name;                      // bit name, e.g. adc_hg[3]
    bool input = true;
    int net = -1;
};

struct Netlist {
    std::string top;
    std::vector<std::string> net_names;
    std::vector<Port> ports;
    std::vector<Instance> instances;
    std::unordered_map<std::string, int> instance_by_name;
    int const_net[2] = {-1, -1};
};

Netlist read_verilog(const std::string &path, Library &library);

struct ChainCell {
    int chain = 0;
    int position = 0;
    std::string name;
    bool falling = false;
};

std::vector<ChainCell> read_chains(const std::string &path);
std::map<std::string, int> physical_cells_from_def(const std::string &path, const Netlist &netlist);

}  // namespace atpg
