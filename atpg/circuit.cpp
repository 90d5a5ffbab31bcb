// Simulation model of the netlist, fault list, collapsing and structural classes
#include "circuit.h"

#include <algorithm>
#include <deque>
#include <functional>
#include <numeric>

namespace atpg {

const char *class_name(FaultClass fault_class) {
    switch (fault_class) {
    case FaultClass::UD: return "UD";
    case FaultClass::DS: return "DS";
    case FaultClass::DC: return "DC";
    case FaultClass::TI: return "TI";
    case FaultClass::UU: return "UU";
    case FaultClass::BL: return "BL";
    case FaultClass::RE: return "RE";
    case FaultClass::AU: return "AU";
    case FaultClass::AB: return "AB";
    case FaultClass::PT: return "PT";
    }
    return "UD";
}

static int flop_pin_of(const std::string &pin) {
    if (pin == "CLK") return PinClock;
    if (pin == "D") return PinData;
    if (pin == "SCD") return PinScanData;
    if (pin == "SCE") return PinScanEnable;
    if (pin == "RESET_B") return PinReset;
    if (pin == "Q") return PinOutput;
    return -1;
}

static const char *flop_pin_names[FlopPinCount] = {"CLK", "D", "SCD", "SCE", "RESET_B", "Q"};

namespace {
bool sensitizable(const Function &function, int position, const std::vector<int> &known);
int constant_bit(const Value &v);
}  // namespace

// Test constants, by port name
static const std::map<std::string, int> test_constants = {{"test_mode", 1}, {"adc_clk", 0}, {"spi_sclk", 0}};
static const std::set<std::string> controlled_inputs = {"clk", "rst_n", "scan_en", "test_mode", "adc_clk", "spi_sclk"};

Circuit build_circuit(const Library &library, Netlist netlist, const std::vector<ChainCell> &chain_cells) {
    Circuit circuit;
    circuit.library = &library;
    circuit.netlist = std::move(netlist);
    Netlist &nl = circuit.netlist;

    // One net stands for every unconnected input pin
    int floating = int(nl.net_names.size());
    nl.net_names.push_back("<unconnected>");
    int nets = int(nl.net_names.size());
    circuit.source.assign(nets, Source::Undriven);
    circuit.driver.assign(nets, -1);
    circuit.net_flop.assign(nets, -1);
    circuit.readers.assign(nets, NetReaders());
    circuit.is_output_net.assign(nets, 0);
    std::vector<int> net_driver_instance(nets, -1);

    std::map<std::pair<int, int>, int> function_index;
    for (size_t t = 0; t < library.types.size(); t++)
        for (size_t o = 0; o < library.types[t].functions.size(); o++) {
            function_index[{int(t), int(o)}] = int(circuit.functions.size());
            circuit.functions.push_back(library.types[t].functions[o]);
        }
    circuit.buffer_function = int(circuit.functions.size());
    circuit.functions.push_back(function_from_table(1, 2));

    for (size_t p = 0; p < nl.ports.size(); p++) {
        const Port &port = nl.ports[p];
        circuit.port_by_name[port.name] = int(p);
        if (port.input) {
            circuit.source[port.net] = Source::Input;
            circuit.input_ports.push_back(int(p));
        } else {
            circuit.output_ports.push_back(int(p));
            circuit.is_output_net[port.net] = 1;
            circuit.readers[port.net].pin_count++;
        }
    }
    if (nl.const_net[0] >= 0) circuit.source[nl.const_net[0]] = Source::Constant0;
    if (nl.const_net[1] >= 0) circuit.source[nl.const_net[1]] = Source::Constant1;

    auto drive = [&](int net, Source source, int instance) {
        if (net < 0) return;
        if (circuit.source[net] != Source::Undriven)
            fail("net " + nl.net_names[net] + " has two drivers (second: " + nl.instances[instance].name + ")");
        circuit.source[net] = source;
        net_driver_instance[net] = instance;
    };

    std::vector<Gate> gates;
    circuit.flop_of_instance.assign(nl.instances.size(), -1);
    circuit.gates_of_instance.assign(nl.instances.size(), {});
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const Instance &inst = nl.instances[i];
        const CellType &type = library.types[inst.type];
        auto pin_net = [&](int pin) { return inst.pin_net[pin] < 0 ? floating : inst.pin_net[pin]; };
        switch (type.kind) {
        case CellKind::Logic:
            for (size_t o = 0; o < type.output_pins.size(); o++) {
                Gate gate;
                gate.kind = GateKind::Logic;
                gate.instance = int(i);
                gate.function = function_index.at({inst.type, int(o)});
                gate.output_pin = type.output_pins[o];
                gate.output = inst.pin_net[gate.output_pin];
                for (int pin : type.input_pins) {
                    gate.inputs.push_back(pin_net(pin));
                    gate.input_pins.push_back(pin);
                }
                if (gate.output < 0) continue;
                drive(gate.output, Source::Gate, int(i));
                gates.push_back(gate);
            }
            break;
        case CellKind::Tie:
            drive(inst.pin_net[type.output_pins[0]], type.tie_value ? Source::Constant1 : Source::Constant0, int(i));
            break;
        case CellKind::ScanFlop: {
            Flop flop;
            flop.instance = int(i);
            for (size_t pin = 0; pin < type.pins.size(); pin++) {
                int index = flop_pin_of(type.pins[pin]);
                if (index < 0) fail("scan flop " + type.name + " has an unexpected pin " + type.pins[pin]);
                flop.net[index] = index == PinOutput ? inst.pin_net[pin] : pin_net(int(pin));
            }
            circuit.flop_of_instance[i] = int(circuit.flops.size());
            if (flop.net[PinOutput] >= 0) {
                drive(flop.net[PinOutput], Source::FlopOutput, int(i));
                circuit.net_flop[flop.net[PinOutput]] = int(circuit.flops.size());
            }
            circuit.flops.push_back(flop);
            break;
        }
        case CellKind::ClockGate: {
            Gate gate;
            gate.kind = GateKind::ClockGate;
            gate.instance = int(i);
            for (const char *name : {"CLK", "GATE", "SCE"}) {
                int pin = type.pin_index(name);
                if (pin < 0) fail("clock gate " + type.name + " has no pin " + name);
                gate.inputs.push_back(pin_net(pin));
                gate.input_pins.push_back(pin);
            }
            gate.output_pin = type.pin_index("GCLK");
            gate.output = inst.pin_net[gate.output_pin];
            gate.clock_gate = circuit.clock_gate_count++;
            if (gate.output < 0) break;
            drive(gate.output, Source::Gate, int(i));
            gates.push_back(gate);
            break;
        }
        case CellKind::PadInput:
        case CellKind::PadOutput: {
            Gate gate;
            gate.kind = GateKind::Buffer;
            gate.instance = int(i);
            gate.function = circuit.buffer_function;
            int in = type.pin_output[0] ? 1 : 0;
            gate.inputs.push_back(pin_net(in));
            gate.input_pins.push_back(-1);
            gate.output_pin = 1 - in;
            gate.output = inst.pin_net[gate.output_pin];
            if (gate.output < 0) break;
            drive(gate.output, Source::Gate, int(i));
            gates.push_back(gate);
            break;
        }
        case CellKind::Sram:
            for (size_t pin = 0; pin < type.pins.size(); pin++) {
                if (inst.pin_net[pin] < 0) continue;
                if (type.pin_output[pin]) {
                    drive(inst.pin_net[pin], Source::SramOutput, int(i));
                } else {
                    circuit.readers[inst.pin_net[pin]].pin_count++;
                }
            }
            break;
        case CellKind::PadOther:
        case CellKind::Physical:
            break;
        case CellKind::Unsupported:
            fail("cell " + type.name + " of " + inst.name + " is not supported: " + type.unsupported_reason);
        }
    }

    // Levels
    std::vector<int> gate_of_net(nets, -1);
    for (size_t g = 0; g < gates.size(); g++) gate_of_net[gates[g].output] = int(g);
    std::vector<int> pending(gates.size(), 0), level(gates.size(), 0);
    std::vector<std::vector<int>> fanout(gates.size());
    for (size_t g = 0; g < gates.size(); g++)
        for (int in : gates[g].inputs)
            if (gate_of_net[in] >= 0) {
                pending[g]++;
                fanout[gate_of_net[in]].push_back(int(g));
            }
    std::deque<int> ready;
    for (size_t g = 0; g < gates.size(); g++)
        if (!pending[g]) ready.push_back(int(g));
    std::vector<int> order;
    while (!ready.empty()) {
        int g = ready.front();
        ready.pop_front();
        order.push_back(g);
        for (int next : fanout[g]) {
            level[next] = std::max(level[next], level[g] + 1);
            if (--pending[next] == 0) ready.push_back(next);
        }
    }
    if (order.size() != gates.size()) {
        for (size_t g = 0; g < gates.size(); g++)
            if (pending[g]) fail("combinational loop through net " + nl.net_names[gates[g].output]);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
    for (int g : order) {
        gates[g].level = level[g];
        circuit.gates.push_back(gates[g]);
    }
    circuit.levels = circuit.gates.empty() ? 0 : circuit.gates.back().level + 1;
    circuit.level_start.assign(circuit.levels + 1, int(circuit.gates.size()));
    for (int g = int(circuit.gates.size()) - 1; g >= 0; g--) circuit.level_start[circuit.gates[g].level] = g;
    for (int l = circuit.levels - 1; l >= 0; l--)
        circuit.level_start[l] = std::min(circuit.level_start[l], circuit.level_start[l + 1]);

    for (size_t g = 0; g < circuit.gates.size(); g++) circuit.driver[circuit.gates[g].output] = int(g);
    for (int n = 0; n < nets; n++)
        if (circuit.driver[n] < 0) circuit.source_nets.push_back(n);
    for (size_t g = 0; g < circuit.gates.size(); g++) {
        const Gate &gate = circuit.gates[g];
        circuit.gates_of_instance[gate.instance].push_back(int(g));
        for (size_t k = 0; k < gate.inputs.size(); k++) {
            circuit.readers[gate.inputs[k]].gates.push_back({int(g), int(k)});
            if (gate.kind != GateKind::Buffer || circuit.type_of(gate.instance).kind == CellKind::PadOutput)
                circuit.readers[gate.inputs[k]].pin_count++;
        }
    }
    for (size_t f = 0; f < circuit.flops.size(); f++)
        for (int pin = 0; pin < PinOutput; pin++) {
            circuit.readers[circuit.flops[f].net[pin]].flops.push_back({int(f), pin});
            circuit.readers[circuit.flops[f].net[pin]].pin_count++;
        }

    // Chains
    int chain_count = 0;
    for (const ChainCell &cell : chain_cells) chain_count = std::max(chain_count, cell.chain + 1);
    circuit.chains.assign(chain_count, Chain());
    std::vector<std::vector<int>> positions(chain_count);
    for (const ChainCell &cell : chain_cells) {
        auto found = nl.instance_by_name.find(cell.name);
        if (found == nl.instance_by_name.end()) fail("chain cell " + cell.name + " is not in the netlist");
        int flop = circuit.flop_of_instance[found->second];
        if (flop < 0) fail("chain cell " + cell.name + " is not a scan flop");
        if (circuit.flops[flop].chain >= 0) fail("chain cell " + cell.name + " appears twice");
        std::vector<int> &chain = circuit.chains[cell.chain].flops;
        if (int(chain.size()) <= cell.position) chain.resize(cell.position + 1, -1);
        if (chain[cell.position] >= 0) fail("chain " + std::to_string(cell.chain) + " position " + std::to_string(cell.position) + " is given twice");
        chain[cell.position] = flop;
        circuit.flops[flop].chain = cell.chain;
        circuit.flops[flop].position = cell.position;
        circuit.flops[flop].falling = cell.falling;
    }
    for (int c = 0; c < chain_count; c++) {
        Chain &chain = circuit.chains[c];
        for (size_t p = 0; p < chain.flops.size(); p++)
            if (chain.flops[p] < 0) fail("chain " + std::to_string(c) + " has no cell at position " + std::to_string(p));
        chain.scan_in_port = circuit.port("scan_in[" + std::to_string(c) + "]");
        chain.scan_out_port = circuit.port("link_data[" + std::to_string(c) + "]");
        if (chain.scan_in_port < 0 || chain.scan_out_port < 0) fail("no scan_in or link_data port for chain " + std::to_string(c));
        chain.scan_in_net = nl.ports[chain.scan_in_port].net;
        chain.scan_out_net = nl.ports[chain.scan_out_port].net;
        circuit.longest_chain = std::max(circuit.longest_chain, int(chain.flops.size()));
    }

    // Test ports
    int clock_port = circuit.port("clk");
    if (clock_port < 0) fail("no clk port");
    circuit.clock_net = nl.ports[clock_port].net;
    for (int p : circuit.input_ports)
        if (!controlled_inputs.count(nl.ports[p].name)) circuit.free_inputs.push_back(p);
    circuit.strobed_outputs = circuit.output_ports;

    // Clock network: everything reached from clk through gates
    circuit.clock_net_flag.assign(nets, 0);
    std::vector<uint8_t> clock_gate_flag(circuit.gates.size(), 0);
    std::vector<int> stack{circuit.clock_net};
    circuit.clock_net_flag[circuit.clock_net] = 1;
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        for (auto &reader : circuit.readers[net].gates) {
            clock_gate_flag[reader.first] = 1;
            int out = circuit.gates[reader.first].output;
            if (!circuit.clock_net_flag[out]) {
                circuit.clock_net_flag[out] = 1;
                stack.push_back(out);
            }
        }
    }
    for (size_t g = 0; g < circuit.gates.size(); g++)
        if (clock_gate_flag[g]) circuit.clock_gates_list.push_back(int(g));
    circuit.frame2_gate = clock_gate_flag;

    // After the rising edge: the clock network and the inputs of the falling-edge flops
    circuit.frame1_gate = clock_gate_flag;
    std::vector<uint8_t> seen(nets, 0);
    for (const Flop &flop : circuit.flops) {
        bool falling_cell = flop.falling;
        if (!falling_cell) continue;
        for (int pin : {PinData, PinScanData, PinScanEnable, PinReset, PinClock}) stack.push_back(flop.net[pin]);
    }
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        if (seen[net]) continue;
        seen[net] = 1;
        int g = circuit.driver[net];
        if (g < 0) continue;
        circuit.frame1_gate[g] = 1;
        for (int in : circuit.gates[g].inputs) stack.push_back(in);
    }

    // Constant nets of the whole test: test constants applied, everything else unknown
    std::vector<Value> values(nets, value_x()), q(circuit.flops.size(), value_x());
    std::vector<Value> latch(circuit.clock_gate_count, value_x()), new_latch;
    for (int b = 0; b < 2; b++)
        if (nl.const_net[b] >= 0) values[nl.const_net[b]] = value_const(b);
    for (int p : circuit.input_ports) {
        auto constant = test_constants.find(nl.ports[p].name);
        if (constant != test_constants.end()) values[nl.ports[p].net] = value_const(constant->second);
    }
    for (int round = 0; round < 16; round++) {
        evaluate(circuit, values, q, latch, new_latch, nullptr);
        bool changed = false;
        for (size_t f = 0; f < circuit.flops.size(); f++) {
            Value next = reset_value(values[circuit.flops[f].net[PinReset]], q[f]);
            if (next != q[f]) {
                q[f] = next;
                changed = true;
            }
        }
        if (!changed) break;
    }
    circuit.constant = values;

    // Nets that can disturb shifting: the cones of the scan paths, clocks, resets and scan outputs,
    // through the gate inputs that the shift-mode constants leave open
    std::fill(values.begin(), values.end(), value_x());
    std::fill(q.begin(), q.end(), value_x());
    for (int b = 0; b < 2; b++)
        if (nl.const_net[b] >= 0) values[nl.const_net[b]] = value_const(b);
    std::map<std::string, int> shift_constants(test_constants.begin(), test_constants.end());
    shift_constants["scan_en"] = 1;
    shift_constants["rst_n"] = 1;
    for (int p : circuit.input_ports) {
        auto constant = shift_constants.find(nl.ports[p].name);
        if (constant != shift_constants.end()) values[nl.ports[p].net] = value_const(constant->second);
    }
    for (size_t f = 0; f < circuit.flops.size(); f++) q[f] = reset_value(circuit.constant[circuit.flops[f].net[PinReset]], q[f]);
    evaluate(circuit, values, q, latch, new_latch, nullptr);
    circuit.shift_constant = values;
    circuit.clock_gate_function = int(circuit.functions.size());
    circuit.functions.push_back(function_from_expression("CLK&(GATE|SCE)", {"CLK", "GATE", "SCE"}));
    circuit.shift_net.assign(nets, 0);
    for (const Chain &chain : circuit.chains) {
        stack.push_back(chain.scan_out_net);
        for (int f : chain.flops)
            for (int pin : {PinScanData, PinScanEnable, PinClock, PinReset, PinOutput})
                if (circuit.flops[f].net[pin] >= 0) stack.push_back(circuit.flops[f].net[pin]);
    }
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        if (circuit.shift_net[net]) continue;
        circuit.shift_net[net] = 1;
        int g = circuit.driver[net];
        if (g < 0) continue;
        const Gate &gate = circuit.gates[g];
        const Function &function = circuit.functions[gate.kind == GateKind::ClockGate ? circuit.clock_gate_function : gate.function];
        std::vector<int> known;
        for (int in : gate.inputs) known.push_back(constant_bit(values[in]));
        for (size_t k = 0; k < gate.inputs.size(); k++)
            if (sensitizable(function, int(k), known)) stack.push_back(gate.inputs[k]);
    }
    return circuit;
}

FaultSite Circuit::site(const Fault &fault) const {
    FaultSite site;
    site.value = fault.value;
    const CellType &type = type_of(fault.instance);
    if (fault.output) {
        site.stem_net = fault.net;
        return site;
    }
    if (type.kind == CellKind::ScanFlop) {
        site.flop = flop_of_instance[fault.instance];
        site.flop_pin = flop_pin_of(type.pins[fault.pin]);
        return site;
    }
    for (int g : gates_of_instance[fault.instance]) {
        const Gate &gate = gates[g];
        for (size_t k = 0; k < gate.input_pins.size(); k++)
            if (gate.input_pins[k] == fault.pin) site.gate_inputs.push_back({g, int(k)});
    }
    return site;
}

// Collapsing and structural classes

namespace {

struct UnionFind {
    std::vector<int> parent;
    explicit UnionFind(int n) : parent(n) { std::iota(parent.begin(), parent.end(), 0); }
    int find(int x) {
        while (parent[x] != x) x = parent[x] = parent[parent[x]];
        return x;
    }
    void join(int a, int b) {
        a = find(a);
        b = find(b);
        if (a == b) return;
        if (b < a) std::swap(a, b);
        parent[b] = a;
    }
};

// Table of a function with one input forced
uint64_t forced_table(const Function &function, int input, int value) {
    uint64_t table = 0;
    for (int m = 0; m < (1 << function.inputs); m++) {
        int forced = value ? (m | (1 << input)) : (m & ~(1 << input));
        if ((function.table >> forced) & 1) table |= 1ull << m;
    }
    return table;
}

// Whether the output can follow input 'position' when the other inputs take their constant values
bool sensitizable(const Function &function, int position, const std::vector<int> &known) {
    for (int m = 0; m < (1 << function.inputs); m++) {
        if ((m >> position) & 1) continue;
        bool consistent = true;
        for (int i = 0; i < function.inputs && consistent; i++)
            if (i != position && known[i] != 2 && ((m >> i) & 1) != known[i]) consistent = false;
        if (!consistent) continue;
        if (((function.table >> m) & 1) != ((function.table >> (m | (1 << position))) & 1)) return true;
    }
    return false;
}

int constant_bit(const Value &v) {
    if (v.one == ~0ull) return 1;
    if (v.zero == ~0ull) return 0;
    return 2;
}

}  // namespace

void build_faults(Circuit &circuit) {
    const Netlist &nl = circuit.netlist;
    std::vector<int> base(nl.instances.size(), -1);
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const CellType &type = circuit.type_of(int(i));
        if (type.kind != CellKind::Logic && type.kind != CellKind::Tie && type.kind != CellKind::ScanFlop &&
            type.kind != CellKind::ClockGate)
            continue;
        base[i] = int(circuit.faults.size());
        for (size_t pin = 0; pin < type.pins.size(); pin++)
            for (int value = 0; value < 2; value++) {
                Fault fault;
                fault.instance = int(i);
                fault.pin = int(pin);
                fault.value = value;
                fault.net = nl.instances[i].pin_net[pin];
                fault.output = type.pin_output[pin];
                circuit.faults.push_back(fault);
            }
    }
    int count = int(circuit.faults.size());
    auto index = [&](int instance, int pin, int value) { return base[instance] + pin * 2 + value; };

    // Equivalence inside a cell
    UnionFind classes(count);
    for (size_t i = 0; i < nl.instances.size(); i++) {
        if (base[i] < 0) continue;
        const CellType &type = circuit.type_of(int(i));
        if (type.kind == CellKind::Logic) {
            std::map<std::vector<uint64_t>, int> by_behaviour;
            for (size_t pin = 0; pin < type.pins.size(); pin++)
                for (int value = 0; value < 2; value++) {
                    std::vector<uint64_t> behaviour;
                    for (size_t o = 0; o < type.output_pins.size(); o++) {
                        const Function &function = type.functions[o];
                        uint64_t all = (function.inputs == 6) ? ~0ull : ((1ull << (1 << function.inputs)) - 1);
                        if (type.output_pins[o] == int(pin)) {
                            behaviour.push_back(value ? all : 0);
                        } else if (!type.pin_output[pin]) {
                            int input = int(std::find(type.input_pins.begin(), type.input_pins.end(), int(pin)) - type.input_pins.begin());
                            behaviour.push_back(forced_table(function, input, value));
                        } else {
                            behaviour.push_back(function.table);
                        }
                    }
                    auto found = by_behaviour.find(behaviour);
                    int fault = index(int(i), int(pin), value);
                    if (found == by_behaviour.end()) by_behaviour[behaviour] = fault;
                    else classes.join(found->second, fault);
                }
        } else if (type.kind == CellKind::ClockGate) {
            classes.join(index(int(i), type.pin_index("GATE"), 1), index(int(i), type.pin_index("SCE"), 1));
            classes.join(index(int(i), type.pin_index("CLK"), 0), index(int(i), type.pin_index("GCLK"), 0));
        }
    }

    // A net from one cell output to exactly one cell input
    for (size_t net = 0; net < nl.net_names.size(); net++) {
        const NetReaders &readers = circuit.readers[net];
        if (readers.pin_count != 1) continue;
        int driver_fault = -1;
        int g = circuit.driver[net];
        if (g >= 0) {
            const Gate &gate = circuit.gates[g];
            if (gate.kind != GateKind::Buffer) driver_fault = index(gate.instance, gate.output_pin, 0);
        } else if (circuit.source[net] == Source::FlopOutput) {
            const Flop &flop = circuit.flops[circuit.net_flop[net]];
            driver_fault = index(flop.instance, circuit.type_of(flop.instance).pin_index("Q"), 0);
        }
        if (driver_fault < 0) continue;
        int reader_fault = -1;
        if (readers.gates.size() == 1) {
            const Gate &gate = circuit.gates[readers.gates[0].first];
            if (gate.kind == GateKind::Buffer) continue;
            reader_fault = index(gate.instance, gate.input_pins[readers.gates[0].second], 0);
        } else if (readers.flops.size() == 1) {
            const Flop &flop = circuit.flops[readers.flops[0].first];
            reader_fault = index(flop.instance, circuit.type_of(flop.instance).pin_index(flop_pin_names[readers.flops[0].second]), 0);
        }
        if (reader_fault < 0) continue;
        classes.join(driver_fault, reader_fault);
        classes.join(driver_fault + 1, reader_fault + 1);
    }
    // Tie cells driving one pin
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const CellType &type = circuit.type_of(int(i));
        if (type.kind != CellKind::Tie) continue;
        int net = nl.instances[i].pin_net[type.output_pins[0]];
        if (net < 0 || circuit.readers[net].pin_count != 1) continue;
        const NetReaders &readers = circuit.readers[net];
        int reader_fault = -1;
        if (readers.gates.size() == 1 && circuit.gates[readers.gates[0].first].kind != GateKind::Buffer) {
            const Gate &gate = circuit.gates[readers.gates[0].first];
            reader_fault = index(gate.instance, gate.input_pins[readers.gates[0].second], 0);
        } else if (readers.flops.size() == 1) {
            const Flop &flop = circuit.flops[readers.flops[0].first];
            reader_fault = index(flop.instance, circuit.type_of(flop.instance).pin_index(flop_pin_names[readers.flops[0].second]), 0);
        }
        if (reader_fault < 0) continue;
        classes.join(index(int(i), type.output_pins[0], 0), reader_fault);
        classes.join(index(int(i), type.output_pins[0], 1), reader_fault + 1);
    }

    for (int f = 0; f < count; f++) {
        int r = classes.find(f);
        circuit.faults[f].representative = r;
        if (r == f) {
            circuit.collapsed.push_back(f);
            circuit.faults[f].members = 0;
        }
    }
    for (int f = 0; f < count; f++) circuit.faults[circuit.faults[f].representative].members++;

    // Reach of each net: an observe point, or only SRAM inputs
    int nets = int(nl.net_names.size());
    std::vector<int> known_inputs;
    std::vector<uint8_t> reach_observe(nets, 0), reach_sram(nets, 0), sens_observe(nets, 0), sens_sram(nets, 0);
    for (int p : circuit.output_ports) reach_observe[nl.ports[p].net] = sens_observe[nl.ports[p].net] = 1;
    for (const Instance &inst : nl.instances) {
        const CellType &type = circuit.library->types[inst.type];
        if (type.kind != CellKind::Sram) continue;
        for (size_t pin = 0; pin < type.pins.size(); pin++)
            if (!type.pin_output[pin] && inst.pin_net[pin] >= 0) reach_sram[inst.pin_net[pin]] = sens_sram[inst.pin_net[pin]] = 1;
    }
    auto flop_pin_observed = [&](const Flop &flop, int pin) {
        if (flop.chain < 0) return false;
        int scan_enable = constant_bit(circuit.constant[flop.net[PinScanEnable]]);
        if (pin == PinData) return scan_enable != 1;
        if (pin == PinScanData) return scan_enable != 0;
        return true;
    };
    for (const Flop &flop : circuit.flops) {
        if (flop.chain < 0) continue;
        for (int pin = 0; pin < PinOutput; pin++) {
            reach_observe[flop.net[pin]] = 1;
            if (flop_pin_observed(flop, pin)) sens_observe[flop.net[pin]] = 1;
        }
    }
    // Clock gates pass GATE and SCE while the clock is low
    int clock_gate_function = circuit.clock_gate_function;
    std::vector<std::vector<uint8_t>> gate_sensitive(circuit.gates.size());
    for (size_t g = 0; g < circuit.gates.size(); g++) {
        const Gate &gate = circuit.gates[g];
        const Function &function = circuit.functions[gate.kind == GateKind::ClockGate ? clock_gate_function : gate.function];
        std::vector<int> known;
        for (int in : gate.inputs) known.push_back(constant_bit(circuit.constant[in]));
        gate_sensitive[g].resize(gate.inputs.size());
        for (size_t k = 0; k < gate.inputs.size(); k++) gate_sensitive[g][k] = sensitizable(function, int(k), known);
    }
    for (int g = int(circuit.gates.size()) - 1; g >= 0; g--) {
        const Gate &gate = circuit.gates[g];
        for (size_t k = 0; k < gate.inputs.size(); k++) {
            int in = gate.inputs[k];
            reach_observe[in] |= reach_observe[gate.output];
            reach_sram[in] |= reach_sram[gate.output];
            if (gate_sensitive[g][k]) {
                sens_observe[in] |= sens_observe[gate.output];
                sens_sram[in] |= sens_sram[gate.output];
            }
        }
    }

    for (int f : circuit.collapsed) {
        Fault &fault = circuit.faults[f];
        const CellType &type = circuit.type_of(fault.instance);
        bool reaches_observe = false, reaches_sram = false, sensitive_observe = false, sensitive_sram = false;
        int constant = fault.net >= 0 ? constant_bit(circuit.constant[fault.net]) : 2;
        if (fault.output) {
            if (fault.net >= 0) {
                reaches_observe = reach_observe[fault.net];
                reaches_sram = reach_sram[fault.net];
                sensitive_observe = sens_observe[fault.net];
                sensitive_sram = sens_sram[fault.net];
            }
        } else if (type.kind == CellKind::ScanFlop) {
            const Flop &flop = circuit.flops[circuit.flop_of_instance[fault.instance]];
            int pin = flop_pin_of(type.pins[fault.pin]);
            reaches_observe = flop.chain >= 0;
            sensitive_observe = flop_pin_observed(flop, pin);
        } else {
            for (int g : circuit.gates_of_instance[fault.instance]) {
                const Gate &gate = circuit.gates[g];
                for (size_t k = 0; k < gate.input_pins.size(); k++) {
                    if (gate.input_pins[k] != fault.pin) continue;
                    reaches_observe |= bool(reach_observe[gate.output]);
                    reaches_sram |= bool(reach_sram[gate.output]);
                    if (gate_sensitive[g][k]) {
                        sensitive_observe |= bool(sens_observe[gate.output]);
                        sensitive_sram |= bool(sens_sram[gate.output]);
                    }
                }
            }
        }
        if (fault.net < 0 && !fault.output) {
            fault.fault_class = FaultClass::UD;
            fault.note = "unconnected input";
        } else if (constant == fault.value) {
            fault.fault_class = FaultClass::TI;
        } else if (sensitive_observe) {
            fault.fault_class = FaultClass::UD;
        } else if (sensitive_sram) {
            fault.fault_class = FaultClass::AU;
            fault.note = "reaches SRAM inputs only";
        } else if (reaches_observe || reaches_sram) {
            fault.fault_class = FaultClass::BL;
        } else {
            fault.fault_class = FaultClass::UU;
        }

        // Faults that can disturb shifting go to the chain test first; a pin that shifting holds at the
        // stuck value cannot
        if (fault.fault_class != FaultClass::UD) continue;
        if (fault.net >= 0 && constant_bit(circuit.shift_constant[fault.net]) == fault.value) continue;
        if (fault.output) {
            fault.shift_path = fault.net >= 0 && circuit.shift_net[fault.net];
        } else if (type.kind == CellKind::ScanFlop) {
            const Flop &flop = circuit.flops[circuit.flop_of_instance[fault.instance]];
            int pin = flop_pin_of(type.pins[fault.pin]);
            fault.shift_path = flop.chain >= 0 && pin != PinData;
        } else {
            for (int g : circuit.gates_of_instance[fault.instance])
                fault.shift_path |= bool(circuit.shift_net[circuit.gates[g].output]);
        }
    }
}

void assign_units(Circuit &circuit) {
    const Netlist &nl = circuit.netlist;
    std::vector<std::string> &unit = circuit.unit_of_instance;
    unit.assign(nl.instances.size(), "");
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const std::string &name = nl.instances[i].name;
        size_t dot = name.find('.');
        if (dot == std::string::npos) continue;
        std::string first = name.substr(0, dot);
        if (first == "u_core" && name.compare(dot + 1, 2, "u_") == 0) {
            size_t second = name.find('.', dot + 1);
            unit[i] = second == std::string::npos ? name : name.substr(0, second);
        } else {
            unit[i] = first;
        }
    }

    // Output nets of each instance, then the units of their readers
    std::vector<std::vector<int>> reader_instances(nl.net_names.size());
    for (size_t g = 0; g < circuit.gates.size(); g++)
        for (int in : circuit.gates[g].inputs) reader_instances[in].push_back(circuit.gates[g].instance);
    for (const Flop &flop : circuit.flops)
        for (int pin = 0; pin < PinOutput; pin++) reader_instances[flop.net[pin]].push_back(flop.instance);
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const CellType &type = circuit.type_of(int(i));
        if (type.kind != CellKind::Sram) continue;
        for (size_t pin = 0; pin < type.pins.size(); pin++)
            if (!type.pin_output[pin] && nl.instances[i].pin_net[pin] >= 0) reader_instances[nl.instances[i].pin_net[pin]].push_back(int(i));
    }
    std::vector<uint8_t> mixed(nl.instances.size(), 0);
    for (int round = 0; round < 64; round++) {
        bool changed = false;
        for (size_t i = 0; i < nl.instances.size(); i++) {
            if (!unit[i].empty() || mixed[i]) continue;
            const Instance &inst = nl.instances[i];
            const CellType &type = circuit.type_of(int(i));
            std::string found;
            bool undecided = false, several = false;
            for (size_t pin = 0; pin < type.pins.size(); pin++) {
                if (!type.pin_output[pin] || inst.pin_net[pin] < 0) continue;
                for (int reader : reader_instances[inst.pin_net[pin]]) {
                    if (mixed[reader]) several = true;
                    else if (unit[reader].empty()) undecided = true;
                    else if (found.empty()) found = unit[reader];
                    else if (found != unit[reader]) several = true;
                }
            }
            if (several) {
                mixed[i] = 1;
                changed = true;
            } else if (!undecided && !found.empty()) {
                unit[i] = found;
                changed = true;
            }
        }
        if (!changed) break;
    }
    for (auto &u : unit)
        if (u.empty()) u = "clock and scan";
}

}  // namespace atpg
