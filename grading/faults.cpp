// Fault lists, the functional constants and the faults they hide
#include "grading.h"

#include <algorithm>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace grading {

namespace {

void locate(Fault &fault, const Model &model, const std::string &where) {
    auto found = model.netlist.instance_by_name.find(fault.instance_name);
    if (found == model.netlist.instance_by_name.end()) fail(where + ": no instance " + fault.instance_name);
    fault.instance = found->second;
    const atpg::Instance &instance = model.netlist.instances[fault.instance];
    const atpg::CellType &type = model.library.types[instance.type];
    fault.pin = type.pin_index(fault.pin_name);
    if (fault.pin < 0) fail(where + ": " + type.name + " has no pin " + fault.pin_name);
    fault.output = type.pin_output[fault.pin];
    fault.net = instance.pin_net[fault.pin];
}

std::string trim_comment(const std::string &line) {
    size_t hash = line.find('#');
    return hash == std::string::npos ? line : line.substr(0, hash);
}

// Calls read(fields, where) for each line of a list that holds more than a comment
template <typename Read>
void read_list(const std::string &path, Read read) {
    std::ifstream stream(path);
    if (!stream) fail("cannot read fault list " + path);
    std::string line;
    int number = 0;
    while (std::getline(stream, line)) {
        number++;
        std::string text = trim_comment(line);
        if (text.find_first_not_of(" \t\r") == std::string::npos) continue;
        std::istringstream fields(text);
        read(fields, path + " line " + std::to_string(number));
    }
}

}  // namespace

std::vector<Fault> read_fault_list(const std::string &path, const Model &model) {
    std::vector<Fault> faults;
    read_list(path, [&](std::istringstream &fields, const std::string &where) {
        Fault fault;
        std::string pattern, rest;
        if (!(fields >> fault.scan_class >> fault.instance_name >> fault.pin_name >> fault.value >> pattern >> fault.unit >>
              fault.members) ||
            (fields >> rest) || (fault.value != 0 && fault.value != 1) || fault.members < 1)
            fail(where + " is not 'class instance pin value pattern unit members'");
        static const std::set<std::string> classes = {"DS", "DC", "TI", "UU", "BL", "RE", "AU", "AB", "UD", "PT"};
        if (!classes.count(fault.scan_class)) fail(where + ": unknown class " + fault.scan_class);
        locate(fault, model, where);
        faults.push_back(fault);
    });
    if (faults.empty()) fail("no faults in " + path);
    return faults;
}

std::vector<Fault> read_plant_list(const std::string &path, const Model &model, const std::vector<Fault> &scan_faults) {
    std::map<std::tuple<std::string, std::string, int>, const Fault *> listed;
    std::map<std::string, std::string> unit_of;
    for (const Fault &fault : scan_faults) {
        listed[{fault.instance_name, fault.pin_name, fault.value}] = &fault;
        unit_of[fault.instance_name] = fault.unit;
    }
    std::vector<Fault> faults;
    read_list(path, [&](std::istringstream &fields, const std::string &where) {
        Fault fault;
        std::string rest;
        if (!(fields >> fault.instance_name >> fault.pin_name >> fault.value) || (fields >> rest) ||
            (fault.value != 0 && fault.value != 1))
            fail(where + " is not 'instance pin value'");
        locate(fault, model, where);
        auto found = listed.find({fault.instance_name, fault.pin_name, fault.value});
        if (found != listed.end()) {
            fault.scan_class = found->second->scan_class;
            fault.unit = found->second->unit;
            fault.members = found->second->members;
        } else {
            fault.scan_class = "-";
            auto unit = unit_of.find(fault.instance_name);
            fault.unit = unit == unit_of.end() ? "-" : unit->second;
        }
        faults.push_back(fault);
    });
    if (faults.empty()) fail("no faults in " + path);
    return faults;
}

// Constants

namespace {

int eval_scalar(const atpg::Function &function, const std::vector<int> &inputs) {
    return function.eval_scalar(inputs.data());
}

// The clock gate seen as a steady-state function of GATE, SCE and CLK
const atpg::Function &clock_gate_function() {
    static const atpg::Function function = atpg::function_from_expression("CLK & (GATE | SCE)", {"GATE", "SCE", "CLK"});
    return function;
}

const atpg::Function &buffer_function() {
    static const atpg::Function function = atpg::function_from_expression("A", {"A"});
    return function;
}

const atpg::Function &gate_function(const Model &model, const Gate &gate) {
    if (gate.latch >= 0) return clock_gate_function();
    if (gate.function < 0) return buffer_function();
    return model.functions[gate.function];
}

// The output does not depend on input k whatever the inputs that are not constant
bool blocked(const atpg::Function &function, const std::vector<int> &inputs, int k) {
    std::vector<int> free;
    for (int i = 0; i < function.inputs; i++)
        if (i != k && inputs[i] == 2) free.push_back(i);
    std::vector<int> values(inputs);
    for (int m = 0; m < (1 << free.size()); m++) {
        for (size_t f = 0; f < free.size(); f++) values[free[f]] = (m >> f) & 1;
        values[k] = 0;
        int low = function.eval_scalar(values.data());
        values[k] = 1;
        int high = function.eval_scalar(values.data());
        if (low != high) return false;
    }
    return true;
}

std::vector<int> scalar_inputs(const Constants &constants, const Gate &gate) {
    std::vector<int> values;
    for (int input : gate.inputs) values.push_back(constants.net[input] < 0 ? 2 : constants.net[input]);
    return values;
}

}  // namespace

Constants functional_constants(const Model &model, const FunctionalTest &test) {
    Constants constants;
    constants.net.assign(model.nets, -1);
    for (const auto &constant : model.constant_nets) constants.net[constant.first] = constant.second;

    // test_mode and scan_en must be driven low in every period
    for (const char *name : {"test_mode", "scan_en"}) {
        int index = -1;
        for (size_t s = 0; s < test.signals.size(); s++)
            if (test.signals[s].name == name) index = int(s);
        if (index < 0) fail("the functional test has no signal " + std::string(name));
        const Signal &signal = test.signals[index];
        for (size_t p = 0; p < test.periods.size(); p++) {
            const std::string &wave = signal.waves[(unsigned char)test.periods[p][index]];
            for (char event : wave)
                if (event == EventUp)
                    fail(std::string(name) + " is driven high in period " + std::to_string(p) +
                         " of the functional test, so the functional constants do not hold");
        }
        constants.net[signal.net] = 0;
    }

    // Combinational constants, and flops held in reset by one
    for (bool changed = true; changed;) {
        changed = false;
        for (const Gate &gate : model.gates) {
            if (constants.net[gate.output] >= 0) continue;
            int value = eval_scalar(gate_function(model, gate), scalar_inputs(constants, gate));
            if (value != 2) constants.net[gate.output] = value;
        }
        for (const Flop &flop : model.flops) {
            int q = flop.net[FlopOutput];
            if (q >= 0 && constants.net[q] < 0 && constants.net[flop.net[FlopReset]] == 0) {
                constants.net[q] = 0;
                changed = true;
            }
        }
    }

    // Nets from which an effect can reach a flop, an SRAM or an output
    constants.observable.assign(model.nets, 0);
    for (const atpg::Port &port : model.netlist.ports)
        if (!port.input) constants.observable[port.net] = 1;
    for (const Flop &flop : model.flops) {
        int enable = constants.net[flop.net[FlopScanEnable]];
        bool same_data = flop.net[FlopData] == flop.net[FlopScanData];
        if (enable != 1) constants.observable[flop.net[FlopData]] = 1;
        if (enable != 0) constants.observable[flop.net[FlopScanData]] = 1;
        if (!same_data) constants.observable[flop.net[FlopScanEnable]] = 1;
        constants.observable[flop.net[FlopClock]] = 1;
        constants.observable[flop.net[FlopReset]] = 1;
    }
    for (const Sram &sram : model.srams) {
        for (int net : sram.control_net) constants.observable[net] = 1;
        for (const SramPins *bus : {&sram.address, &sram.data_in, &sram.bit_mask, &sram.bist_address,
                                    &sram.bist_data_in, &sram.bist_bit_mask})
            for (int net : bus->net) constants.observable[net] = 1;
    }
    for (int g = int(model.gates.size()) - 1; g >= 0; g--) {
        const Gate &gate = model.gates[g];
        if (!constants.observable[gate.output]) continue;
        std::vector<int> values = scalar_inputs(constants, gate);
        const atpg::Function &function = gate_function(model, gate);
        for (size_t k = 0; k < gate.inputs.size(); k++)
            if (!blocked(function, values, int(k))) constants.observable[gate.inputs[k]] = 1;
    }
    constants.observable[model.nets - 1] = 0;
    return constants;
}

bool no_effect(const Model &model, const Constants &constants, const Fault &fault) {
    int site = fault.net < 0 ? model.nets - 1 : fault.net;
    if (constants.net[site] == fault.value) return true;

    // Downstream constants do not depend on a net that is not constant itself,
    // so only such a net may be judged by its observability.
    auto hidden = [&](int net) { return constants.net[net] < 0 && !constants.observable[net]; };
    if (fault.output) return fault.net < 0 || hidden(fault.net);

    int flop_index = model.instance_flop[fault.instance];
    if (flop_index >= 0) {
        const Flop &flop = model.flops[flop_index];
        int enable = constants.net[flop.net[FlopScanEnable]];
        if (fault.pin == flop.pin[FlopScanData]) return enable == 0;
        if (fault.pin == flop.pin[FlopData]) return enable == 1;
        if (fault.pin == flop.pin[FlopScanEnable]) return flop.net[FlopData] == flop.net[FlopScanData];
        return false;
    }
    if (model.instance_sram[fault.instance] >= 0) return false;
    for (int g : model.instance_gates[fault.instance]) {
        const Gate &gate = model.gates[g];
        for (size_t k = 0; k < gate.inputs.size(); k++) {
            if (gate.input_pins[k] != fault.pin) continue;
            std::vector<int> values = scalar_inputs(constants, gate);
            if (!blocked(gate_function(model, gate), values, int(k)) && !hidden(gate.output)) return false;
        }
    }
    return true;
}

std::vector<std::string> sram_pins_reached(const Model &model, const Fault &fault) {
    static std::vector<std::vector<std::pair<int, std::string>>> sram_readers;
    static const Model *cached = nullptr;
    if (cached != &model) {
        cached = &model;
        sram_readers.assign(model.nets, {});
        for (size_t s = 0; s < model.srams.size(); s++) {
            const Sram &sram = model.srams[s];
            const atpg::Instance &instance = model.netlist.instances[sram.instance];
            const atpg::CellType &type = model.library.types[instance.type];
            for (size_t p = 0; p < type.pins.size(); p++) {
                if (type.pin_output[p] || instance.pin_net[p] < 0) continue;
                std::string pin = type.pins[p];
                pin = pin.substr(0, pin.find('['));
                sram_readers[instance.pin_net[p]].push_back({int(s), pin});
            }
        }
    }
    static std::vector<std::string> read_data;
    if (read_data.size() != size_t(model.nets)) {
        read_data.assign(model.nets, "");
        for (const Sram &sram : model.srams)
            for (int net : sram.data_out.net)
                if (net >= 0) read_data[net] = sram.name + " A_DOUT";
    }
    std::set<std::string> reached;
    std::vector<int> start;
    if (fault.net >= 0 && !read_data[fault.net].empty()) reached.insert(read_data[fault.net]);
    if (fault.output) {
        if (fault.net >= 0) start.push_back(fault.net);
    } else if (model.instance_sram[fault.instance] >= 0) {
        std::string pin = fault.pin_name.substr(0, fault.pin_name.find('['));
        reached.insert(model.srams[model.instance_sram[fault.instance]].name + " " + pin);
    } else {
        for (int g : model.instance_gates[fault.instance]) start.push_back(model.gates[g].output);
    }
    std::set<int> seen(start.begin(), start.end());
    while (!start.empty()) {
        int net = start.back();
        start.pop_back();
        for (const auto &reader : sram_readers[net]) reached.insert(model.srams[reader.first].name + " " + reader.second);
        for (int g : model.gate_readers[net])
            if (seen.insert(model.gates[g].output).second) start.push_back(model.gates[g].output);
    }
    return std::vector<std::string>(reached.begin(), reached.end());
}

}  // namespace grading
