// Simulation model of the flat netlist
#include "grading.h"

#include <algorithm>
#include <queue>
#include <regex>
#include <vector>

namespace grading {

std::string instance_type(const Model &model, int instance) {
    return model.library.types[model.netlist.instances[instance].type].name;
}

namespace {

int pin_net(const atpg::Instance &instance, const atpg::CellType &type, const std::string &pin, int *pin_index) {
    int index = type.pin_index(pin);
    if (pin_index) *pin_index = index;
    if (index < 0) return -1;
    return instance.pin_net[index];
}

void sram_bus(const atpg::Instance &instance, const atpg::CellType &type, const std::string &bus, int width,
              SramPins &pins) {
    pins.net.assign(width, -1);
    pins.pin.assign(width, -1);
    for (int bit = 0; bit < width; bit++) {
        std::string name = width == 1 && type.pin_index(bus) >= 0 ? bus : bus + "[" + std::to_string(bit) + "]";
        int index = type.pin_index(name);
        pins.pin[bit] = index;
        if (index >= 0) pins.net[bit] = instance.pin_net[index];
    }
}

}  // namespace

Model build_model(const std::string &liberty, const std::string &netlist_path) {
    Model model;
    model.library = atpg::read_liberty(liberty);
    model.netlist = atpg::read_verilog(netlist_path, model.library);
    const atpg::Netlist &netlist = model.netlist;

    // One extra net stands for unconnected inputs, which stay unknown
    model.nets = int(netlist.net_names.size()) + 1;
    int floating = model.nets - 1;
    auto connected = [&](int net) { return net < 0 ? floating : net; };

    std::vector<Gate> gates;
    std::vector<int> driver_count(model.nets, 0);
    for (int b = 0; b < 2; b++)
        if (netlist.const_net[b] >= 0) {
            model.constant_nets.push_back({netlist.const_net[b], b});
            driver_count[netlist.const_net[b]]++;
        }
    for (const atpg::Port &port : netlist.ports)
        if (port.input) driver_count[port.net]++;

    std::unordered_map<int, int> function_of_type_output;
    model.instance_gates.assign(netlist.instances.size(), {});
    model.instance_flop.assign(netlist.instances.size(), -1);
    model.instance_sram.assign(netlist.instances.size(), -1);
    std::regex sram_size("^RM_IHPSG13_1P_([0-9]+)x([0-9]+)_");

    for (size_t i = 0; i < netlist.instances.size(); i++) {
        const atpg::Instance &instance = netlist.instances[i];
        const atpg::CellType &type = model.library.types[instance.type];
        switch (type.kind) {
        case atpg::CellKind::Logic:
            for (size_t k = 0; k < type.output_pins.size(); k++) {
                int output = instance.pin_net[type.output_pins[k]];
                if (output < 0) continue;
                int key = instance.type * 8 + int(k);
                auto found = function_of_type_output.find(key);
                if (found == function_of_type_output.end()) {
                    found = function_of_type_output.emplace(key, int(model.functions.size())).first;
                    model.functions.push_back(type.functions[k]);
                }
                Gate gate;
                gate.instance = int(i);
                gate.output = output;
                gate.output_pin = type.output_pins[k];
                gate.function = found->second;
                for (int pin : type.input_pins) {
                    gate.inputs.push_back(connected(instance.pin_net[pin]));
                    gate.input_pins.push_back(pin);
                }
                driver_count[output]++;
                gates.push_back(gate);
            }
            break;
        case atpg::CellKind::Tie: {
            int output = instance.pin_net[type.output_pins.at(0)];
            if (output >= 0) {
                model.constant_nets.push_back({output, type.tie_value});
                driver_count[output]++;
            }
            break;
        }
        case atpg::CellKind::ScanFlop: {
            Flop flop;
            flop.instance = int(i);
            const char *names[FlopPinCount] = {"CLK", "D", "SCD", "SCE", "RESET_B", "Q"};
            for (int p = 0; p < FlopPinCount; p++) {
                flop.net[p] = pin_net(instance, type, names[p], &flop.pin[p]);
                if (flop.pin[p] < 0) fail("scan flop type " + type.name + " has no pin " + names[p]);
                if (p != FlopOutput) flop.net[p] = connected(flop.net[p]);
            }
            if (flop.net[FlopOutput] >= 0) driver_count[flop.net[FlopOutput]]++;
            model.instance_flop[i] = int(model.flops.size());
            model.flops.push_back(flop);
            break;
        }
        case atpg::CellKind::ClockGate: {
            Gate gate;
            gate.instance = int(i);
            gate.output = pin_net(instance, type, "GCLK", &gate.output_pin);
            gate.latch = model.latches++;
            for (const char *name : {"GATE", "SCE", "CLK"}) {
                int pin = -1;
                int net = pin_net(instance, type, name, &pin);
                if (pin < 0) fail("clock gate type " + type.name + " has no pin " + name);
                gate.inputs.push_back(connected(net));
                gate.input_pins.push_back(pin);
            }
            if (gate.output < 0) break;
            driver_count[gate.output]++;
            gates.push_back(gate);
            break;
        }
        case atpg::CellKind::PadInput:
        case atpg::CellKind::PadOutput: {
            bool input_pad = type.kind == atpg::CellKind::PadInput;
            Gate gate;
            gate.instance = int(i);
            gate.output = pin_net(instance, type, input_pad ? "p2c" : "pad", &gate.output_pin);
            int pin = -1;
            int net = pin_net(instance, type, input_pad ? "pad" : "c2p", &pin);
            gate.inputs.push_back(connected(net));
            gate.input_pins.push_back(pin);
            if (gate.output < 0) break;
            driver_count[gate.output]++;
            gates.push_back(gate);
            break;
        }
        case atpg::CellKind::Sram: {
            std::smatch match;
            if (!std::regex_search(type.name, match, sram_size))
                fail("SRAM macro " + type.name + " of " + instance.name + ": size not in its name");
            Sram sram;
            sram.instance = int(i);
            sram.name = instance.name;
            sram.words = std::stoi(match[1]);
            sram.bits = std::stoi(match[2]);
            while ((1 << sram.address_bits) < sram.words) sram.address_bits++;
            if (sram.bits > 64) fail("SRAM macro wider than 64 bits: " + type.name);
            const char *controls[SramControlCount] = {"A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_CLK", "A_BIST_EN",
                                                      "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"};
            for (int c = 0; c < SramControlCount; c++)
                sram.control_net[c] = connected(pin_net(instance, type, controls[c], &sram.control_pin[c]));
            sram_bus(instance, type, "A_ADDR", sram.address_bits, sram.address);
            sram_bus(instance, type, "A_DIN", sram.bits, sram.data_in);
            sram_bus(instance, type, "A_BM", sram.bits, sram.bit_mask);
            sram_bus(instance, type, "A_BIST_ADDR", sram.address_bits, sram.bist_address);
            sram_bus(instance, type, "A_BIST_DIN", sram.bits, sram.bist_data_in);
            sram_bus(instance, type, "A_BIST_BM", sram.bits, sram.bist_bit_mask);
            sram_bus(instance, type, "A_DOUT", sram.bits, sram.data_out);
            for (SramPins *bus : std::vector<SramPins *>{&sram.address, &sram.data_in, &sram.bit_mask, &sram.bist_address,
                                                         &sram.bist_data_in, &sram.bist_bit_mask})
                for (int &net : bus->net) net = connected(net);
            for (int net : sram.data_out.net)
                if (net >= 0) driver_count[net]++;
            model.instance_sram[i] = int(model.srams.size());
            model.srams.push_back(sram);
            break;
        }
        case atpg::CellKind::PadOther:
        case atpg::CellKind::Physical:
            break;
        case atpg::CellKind::Unsupported:
            fail("cell " + type.name + " of " + instance.name + " cannot be simulated: " + type.unsupported_reason);
        }
    }
    for (int n = 0; n < model.nets; n++)
        if (driver_count[n] > 1) fail("net " + netlist.net_names[n] + " has " + std::to_string(driver_count[n]) + " drivers");

    // Levels
    model.driver_gate.assign(model.nets, -1);
    for (size_t g = 0; g < gates.size(); g++) model.driver_gate[gates[g].output] = int(g);
    std::vector<std::vector<int>> readers(model.nets);
    std::vector<int> waiting(gates.size(), 0);
    for (size_t g = 0; g < gates.size(); g++)
        for (int input : gates[g].inputs) {
            readers[input].push_back(int(g));
            if (model.driver_gate[input] >= 0) waiting[g]++;
        }
    model.net_level.assign(model.nets, 0);
    std::vector<int> ready;
    for (size_t g = 0; g < gates.size(); g++)
        if (waiting[g] == 0) ready.push_back(int(g));
    size_t done = 0;
    while (done < ready.size()) {
        int g = ready[done++];
        int level = 0;
        for (int input : gates[g].inputs) level = std::max(level, model.net_level[input]);
        gates[g].level = level + 1;
        model.net_level[gates[g].output] = level + 1;
        for (int reader : readers[gates[g].output])
            if (--waiting[reader] == 0) ready.push_back(reader);
    }
    if (done != gates.size()) {
        for (size_t g = 0; g < gates.size(); g++)
            if (waiting[g] > 0) fail("combinational loop through net " + netlist.net_names[gates[g].output]);
    }

    std::vector<int> order(gates.size());
    for (size_t g = 0; g < gates.size(); g++) order[g] = int(g);
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return gates[a].level < gates[b].level; });
    for (int g : order) model.gates.push_back(gates[g]);
    model.top_level = model.gates.empty() ? 0 : model.gates.back().level;
    model.driver_gate.assign(model.nets, -1);
    model.gate_readers.assign(model.nets, {});
    for (size_t g = 0; g < model.gates.size(); g++) {
        const Gate &gate = model.gates[g];
        model.driver_gate[gate.output] = int(g);
        model.instance_gates[gate.instance].push_back(int(g));
        for (int input : gate.inputs) {
            std::vector<int> &list = model.gate_readers[input];
            if (list.empty() || list.back() != int(g)) list.push_back(int(g));
        }
    }
    model.driver_flop.assign(model.nets, -1);
    model.sequential_readers.assign(model.nets, {});
    auto add_reader = [&](int net, int element) {
        std::vector<int> &list = model.sequential_readers[net];
        if (std::find(list.begin(), list.end(), element) == list.end()) list.push_back(element);
    };
    for (size_t f = 0; f < model.flops.size(); f++) {
        const Flop &flop = model.flops[f];
        if (flop.net[FlopOutput] >= 0) model.driver_flop[flop.net[FlopOutput]] = int(f);
        add_reader(flop.net[FlopClock], int(f));
        add_reader(flop.net[FlopReset], int(f));
    }
    for (size_t s = 0; s < model.srams.size(); s++) {
        const Sram &sram = model.srams[s];
        int element = int(model.flops.size() + s);
        for (int c : {SramClock, SramBistClock, SramBistEnable}) add_reader(sram.control_net[c], element);
    }
    model.reader_start.assign(model.nets + 1, 0);
    for (int n = 0; n < model.nets; n++) {
        model.reader_start[n] = int(model.readers.size());
        for (int g : model.gate_readers[n]) model.readers.push_back(g);
        for (int element : model.sequential_readers[n]) model.readers.push_back(-1 - element);
    }
    model.reader_start[model.nets] = int(model.readers.size());
    for (const Gate &gate : model.gates) model.gate_level.push_back(gate.level);

    // Read registers: a wrapper's port register read_data[i], beside the wrapper's macro u_sram, takes
    // A_DOUT[i] at the end of every read (the names are the RTL's, kept by synthesis)
    std::unordered_map<std::string, int> sram_by_name;
    for (size_t s = 0; s < model.srams.size(); s++) sram_by_name[model.srams[s].name] = int(s);
    const std::string port_register = ".u_port.read_data[";
    for (size_t f = 0; f < model.flops.size(); f++) {
        const std::string &name = model.netlist.instances[model.flops[f].instance].name;
        size_t at = name.find(port_register);
        if (at == std::string::npos) continue;
        size_t close = name.find(']', at + port_register.size());
        if (close == std::string::npos) continue;
        auto sram = sram_by_name.find(name.substr(0, at) + ".u_sram");
        if (sram == sram_by_name.end()) continue;
        int bit = std::stoi(name.substr(at + port_register.size(), close - at - port_register.size()));
        if (bit < 0 || bit >= model.srams[sram->second].bits)
            fail("read register " + name + " has no bit " + std::to_string(bit) + " in its macro");
        model.read_registers.push_back({int(f), sram->second, bit});
    }

    // Clock network
    model.clock_net.assign(model.nets, 0);
    std::vector<int> work;
    auto add_clock = [&](int n) {
        if (n >= 0 && !model.clock_net[n]) {
            model.clock_net[n] = 1;
            work.push_back(n);
        }
    };
    for (const Flop &flop : model.flops) add_clock(flop.net[FlopClock]);
    for (const Sram &sram : model.srams)
        for (int c : {SramClock, SramBistClock}) add_clock(sram.control_net[c]);
    for (const Gate &gate : model.gates)
        if (gate.latch >= 0) add_clock(gate.inputs[2]);
    while (!work.empty()) {
        int n = work.back();
        work.pop_back();
        int g = model.driver_gate[n];
        if (g < 0) continue;
        const Gate &gate = model.gates[g];
        std::string type = instance_type(model, gate.instance);
        if (gate.latch >= 0) {
            add_clock(gate.inputs[2]);
        } else if (gate.inputs.size() == 1) {
            add_clock(gate.inputs[0]);
        } else if (type.rfind("sg13g2_mux2", 0) == 0) {
            const atpg::CellType &cell = model.library.types[model.netlist.instances[gate.instance].type];
            for (size_t i = 0; i < gate.inputs.size(); i++) {
                const std::string &pin = cell.pins[gate.input_pins[i]];
                if (pin == "A0" || pin == "A1") add_clock(gate.inputs[i]);
            }
        }
    }
    return model;
}

}  // namespace grading
