// STIL, fault list, report and summary of a run; pattern listings and expectations for the unit tests
#include "output.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <iomanip>
#include <iostream>
#include <sstream>
#include <sys/stat.h>

namespace atpg {

namespace {

std::string quoted(const std::string &name) { return "\"" + name + "\""; }

std::string base_name(const std::string &path) {
    size_t slash = path.find_last_of('/');
    return slash == std::string::npos ? path : path.substr(slash + 1);
}

void make_directory(const std::string &path) {
    std::string partial;
    std::stringstream parts(path);
    std::string part;
    if (!path.empty() && path[0] == '/') partial = "/";
    while (std::getline(parts, part, '/')) {
        if (part.empty()) continue;
        partial += part + "/";
        mkdir(partial.c_str(), 0755);
    }
    struct stat info;
    if (stat(path.c_str(), &info) != 0 || !S_ISDIR(info.st_mode)) fail("cannot create folder " + path);
}

std::string bus_base(const std::string &name) {
    size_t bracket = name.find('[');
    return bracket == std::string::npos ? name : name.substr(0, bracket);
}

// Free inputs in the order of the pi group
std::vector<int> pi_order(const Circuit &circuit) {
    const std::vector<std::string> named = {"adc_hg", "adc_lg", "spi_mosi", "spi_cs_n", "veto", "ts_sync", "link_ready", "scan_in"};
    std::vector<int> order;
    std::vector<uint8_t> used(circuit.free_inputs.size(), 0);
    for (const std::string &base : named)
        for (size_t i = 0; i < circuit.free_inputs.size(); i++)
            if (!used[i] && bus_base(circuit.netlist.ports[circuit.free_inputs[i]].name) == base) {
                order.push_back(int(i));
                used[i] = 1;
            }
    for (size_t i = 0; i < circuit.free_inputs.size(); i++)
        if (!used[i]) order.push_back(int(i));
    return order;
}

}  // namespace

std::string scan_in_string(const Circuit &circuit, const Chain &chain, const Pattern *pattern) {
    int longest = circuit.longest_chain;
    int length = int(chain.flops.size());
    std::string text(longest, '0');
    if (!pattern) return text;
    for (int k = longest - length; k < longest; k++) {
        const Flop &flop = circuit.flops[chain.flops[longest - 1 - k]];
        text[k] = char('0' + (pattern->load[chain.flops[longest - 1 - k]] ^ flop.parity_in));
    }
    return text;
}

std::string scan_out_string(const Circuit &circuit, const Chain &chain, const Response &response) {
    int length = int(chain.flops.size());
    std::string text(circuit.longest_chain, 'X');
    for (int k = 0; k < length; k++) {
        int f = chain.flops[length - 1 - k];
        char v = response.unload[f];
        if (v == 'X') continue;
        text[k] = ((v - '0') ^ circuit.flops[f].parity_out) ? 'H' : 'L';
    }
    return text;
}

namespace {

struct Tally {
    long long count[10] = {};
    long long members[10] = {};
    void add(const Fault &fault) {
        count[int(fault.fault_class)]++;
        members[int(fault.fault_class)] += fault.members;
    }
    long long total(bool collapsed) const {
        long long sum = 0;
        for (int c = 0; c < 10; c++) sum += collapsed ? count[c] : members[c];
        return sum;
    }
    long long of(FaultClass c, bool collapsed) const { return collapsed ? count[int(c)] : members[int(c)]; }
    double test_coverage(bool collapsed) const {
        long long detected = of(FaultClass::DS, collapsed) + of(FaultClass::DC, collapsed);
        long long base = total(collapsed) - of(FaultClass::TI, collapsed) - of(FaultClass::UU, collapsed) -
                         of(FaultClass::BL, collapsed) - of(FaultClass::RE, collapsed);
        return base > 0 ? 100.0 * double(detected) / double(base) : 0.0;
    }
    double fault_coverage(bool collapsed) const {
        long long detected = of(FaultClass::DS, collapsed) + of(FaultClass::DC, collapsed);
        long long all = total(collapsed);
        return all > 0 ? 100.0 * double(detected) / double(all) : 0.0;
    }
};

const FaultClass all_classes[] = {FaultClass::DS, FaultClass::DC, FaultClass::UD, FaultClass::TI, FaultClass::UU,
                                  FaultClass::BL, FaultClass::RE, FaultClass::AU, FaultClass::AB, FaultClass::PT};

std::string fixed(double value, int digits) {
    std::ostringstream text;
    text << std::fixed << std::setprecision(digits) << value;
    return text.str();
}

const char *hidden_note = "chain test effect hidden by unknown values";

std::string cause_of(const Fault &fault) {
    switch (fault.fault_class) {
    case FaultClass::TI: return "the pin is held at the stuck value by a tie cell or a test-mode constant";
    case FaultClass::UU: return "the pin drives nothing that is unloaded, strobed or written to an SRAM";
    case FaultClass::BL: return "every path to an observe point is blocked by test-mode constants";
    case FaultClass::RE:
        if (fault.note == idle_enable_note) return fault.note;
        return "redundant logic: no load and input values give a difference, whatever the SRAM outputs";
    case FaultClass::AU: return fault.note.empty() ? "ATPG-untestable because of the SRAM" : fault.note;
    case FaultClass::AB: return "the search stopped at its backtrack limit";
    case FaultClass::PT: return "a multi-pulse pattern gives a known good value against an unknown faulty one";
    case FaultClass::UD: return fault.note.empty() ? "not targeted by the search (reset pin left to the reset patterns)" : fault.note;
    default: return "";
    }
}

// SRAM macros and pins in the reach of an AU fault
std::vector<std::string> sram_pins_of(const Circuit &circuit, const Fault &fault) {
    const Netlist &nl = circuit.netlist;
    std::vector<int> start;
    if (fault.output && fault.net >= 0) start.push_back(fault.net);
    else
        for (int g : circuit.gates_of_instance[fault.instance]) start.push_back(circuit.gates[g].output);
    std::set<int> cone;
    std::vector<int> stack = start;
    while (!stack.empty() && cone.size() < 20000) {
        int net = stack.back();
        stack.pop_back();
        if (!cone.insert(net).second) continue;
        for (auto &reader : circuit.readers[net].gates) stack.push_back(circuit.gates[reader.first].output);
    }
    std::set<std::string> pins;
    bool forward = fault.note == "reaches SRAM inputs only";
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const CellType &type = circuit.type_of(int(i));
        if (type.kind != CellKind::Sram) continue;
        for (size_t pin = 0; pin < type.pins.size(); pin++) {
            int net = nl.instances[i].pin_net[pin];
            if (net < 0 || type.pin_output[pin] == forward) continue;
            if (forward && cone.count(net)) pins.insert(nl.instances[i].name + " " + bus_base(type.pins[pin]));
        }
    }
    if (!forward) {
        // Outputs of the macros that feed the cone of the fault
        std::set<int> seen;
        std::vector<int> back;
        for (int net : cone) {
            int g = circuit.driver[net];
            if (g >= 0)
                for (int in : circuit.gates[g].inputs) back.push_back(in);
        }
        int flop = circuit.flop_of_instance[fault.instance];
        if (flop >= 0) back.push_back(circuit.flops[flop].net[PinData]);
        while (!back.empty() && seen.size() < 50000) {
            int net = back.back();
            back.pop_back();
            if (!seen.insert(net).second) continue;
            if (circuit.source[net] == Source::SramOutput) continue;
            int g = circuit.driver[net];
            if (g >= 0)
                for (int in : circuit.gates[g].inputs) back.push_back(in);
        }
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &type = circuit.type_of(int(i));
            if (type.kind != CellKind::Sram) continue;
            for (size_t pin = 0; pin < type.pins.size(); pin++) {
                int net = nl.instances[i].pin_net[pin];
                if (net >= 0 && type.pin_output[pin] && seen.count(net)) pins.insert(nl.instances[i].name + " " + bus_base(type.pins[pin]));
            }
        }
    }
    if (pins.empty()) pins.insert("(no macro pin found)");
    return std::vector<std::string>(pins.begin(), pins.end());
}

}  // namespace

std::map<std::string, long long> au_by_sram_pin(const Circuit &circuit) {
    std::map<std::string, long long> pins;
    for (int f : circuit.collapsed) {
        const Fault &fault = circuit.faults[f];
        if (fault.fault_class != FaultClass::AU || fault.note == hidden_note) continue;
        for (const std::string &pin : sram_pins_of(circuit, fault)) pins[pin] += fault.members;
    }
    return pins;
}

void write_outputs(const Circuit &circuit, Run &run, const std::string &directory, const std::string &netlist_path, double elapsed) {
    make_directory(directory);
    const Netlist &nl = circuit.netlist;
    int longest = circuit.longest_chain;
    std::vector<int> pi = pi_order(circuit);
    int captures = 0, resets = 0, extra_pulses = 0;
    std::map<int, int> by_pulses;
    for (const Pattern &p : run.patterns) {
        if (p.pulses > 1) {
            by_pulses[p.pulses]++;
            extra_pulses += p.pulses - 1;
        } else {
            (p.reset ? resets : captures)++;
        }
    }
    if (!run.patterns.empty() && run.patterns[0].reset) fail("pattern 0 must be a capture");

    // STIL
    std::string stil_path = directory + "/" + nl.top + ".stil";
    {
        std::ofstream stil(stil_path);
        if (!stil) fail("cannot write " + stil_path);
        stil << "STIL 1.0;\n";
        stil << "Header { Title \"" << nl.top << " stuck-at patterns\"; Source \"" << base_name(netlist_path) << "\"; }\n";
        stil << "Signals {\n";
        for (const Port &port : nl.ports) stil << "  " << quoted(port.name) << (port.input ? " In;" : " Out;") << "\n";
        stil << "}\n";
        auto group = [&](const std::vector<std::string> &names) {
            std::string text;
            for (size_t i = 0; i < names.size(); i++) text += (i ? " + " : "") + quoted(names[i]);
            return "'" + text + "'";
        };
        std::vector<std::string> inputs, outputs, pi_names, po_names, si_names, so_names;
        for (const Port &port : nl.ports) (port.input ? inputs : outputs).push_back(port.name);
        for (int i : pi) pi_names.push_back(nl.ports[circuit.free_inputs[i]].name);
        for (int p : circuit.strobed_outputs) po_names.push_back(nl.ports[p].name);
        for (const Chain &chain : circuit.chains) {
            si_names.push_back(nl.ports[chain.scan_in_port].name);
            so_names.push_back(nl.ports[chain.scan_out_port].name);
        }
        stil << "SignalGroups {\n";
        stil << "  \"all_inputs\" = " << group(inputs) << ";\n";
        stil << "  \"all_outputs\" = " << group(outputs) << ";\n";
        stil << "  \"pi\" = " << group(pi_names) << ";\n";
        stil << "  \"po\" = " << group(po_names) << ";\n";
        stil << "  \"si\" = " << group(si_names) << ";\n";
        stil << "  \"so\" = " << group(so_names) << ";\n";
        stil << "}\n";
        stil << "ScanStructures {\n";
        for (size_t c = 0; c < circuit.chains.size(); c++) {
            const Chain &chain = circuit.chains[c];
            stil << "  ScanChain \"chain" << c << "\" { ScanLength " << chain.flops.size() << "; ScanIn " << quoted(si_names[c])
                 << "; ScanOut " << quoted(so_names[c]) << ";\n    ScanCells";
            for (int f : chain.flops) stil << " " << quoted(nl.instances[circuit.flops[f].instance].name);
            stil << "; }\n";
        }
        stil << "}\n";
        stil << "Timing {\n  WaveformTable \"scan_wft\" {\n    Period '40ns';\n    Waveforms {\n";
        stil << "      \"all_inputs\" { 01 { '0ns' D/U; } }\n";
        stil << "      \"clk\" { 0 { '0ns' D; } P { '0ns' D; '20ns' U; '30ns' D; } }\n";
        stil << "      \"all_outputs\" { X { '0ns' X; } LH { '0ns' X; '15ns' L/H; } }\n";
        stil << "    }\n  }\n}\n";
        stil << "PatternBurst \"scan_burst\" { PatList { \"scan_patterns\"; } }\n";
        stil << "PatternExec { PatternBurst \"scan_burst\"; }\n";

        std::map<std::string, int> shift_values = {{"clk", 0}, {"scan_en", 1}, {"rst_n", 1}, {"test_mode", 1}, {"spi_cs_n", 1}, {"link_ready", 1}};
        std::string all_x(outputs.size(), 'X');
        stil << "Procedures {\n  \"load_unload\" {\n    W \"scan_wft\";\n    V {";
        for (const char *first : {"clk", "scan_en", "rst_n", "test_mode"})
            if (circuit.port(first) >= 0) stil << " " << quoted(first) << " = " << shift_values[first] << ";";
        for (const std::string &name : inputs) {
            if (name == "clk" || name == "scan_en" || name == "rst_n" || name == "test_mode") continue;
            stil << " " << quoted(name) << " = " << (shift_values.count(name) ? shift_values[name] : 0) << ";";
        }
        stil << " \"all_outputs\" = " << all_x << "; }\n";
        stil << "    Shift { V { \"si\" = " << std::string(si_names.size(), '#') << "; \"so\" = " << std::string(so_names.size(), '#')
             << "; \"clk\" = P; } }\n  }\n";
        stil << "  \"capture\" {\n    W \"scan_wft\";\n    V { \"scan_en\" = 0; \"pi\" = " << std::string(pi_names.size(), '#')
             << "; \"po\" = " << std::string(po_names.size(), '#') << "; \"clk\" = P; }\n  }\n";
        stil << "  \"reset_capture\" {\n    W \"scan_wft\";\n    V { \"scan_en\" = 0; \"rst_n\" = 0; \"pi\" = "
             << std::string(pi_names.size(), '#') << "; \"po\" = " << std::string(po_names.size(), '#') << "; \"clk\" = 0; }\n  }\n";
        for (auto &entry : by_pulses) {
            stil << "  \"capture_" << entry.first << "\" {\n    W \"scan_wft\";\n    V { \"scan_en\" = 0; \"pi\" = "
                 << std::string(pi_names.size(), '#') << "; \"po\" = " << std::string(po_names.size(), '#') << "; \"clk\" = P; }\n";
            for (int k = 1; k < entry.first; k++) stil << "    V { \"all_outputs\" = " << all_x << "; \"clk\" = P; }\n";
            stil << "  }\n";
        }
        stil << "}\n";

        std::string setup;
        for (const std::string &name : inputs) setup += (name == "spi_cs_n" || name == "link_ready") ? '1' : '0';
        stil << "MacroDefs {\n  \"test_setup\" {\n    W \"scan_wft\";\n";
        stil << "    V { \"all_inputs\" = " << setup << "; \"all_outputs\" = " << all_x << "; }\n";
        stil << "    V { \"test_mode\" = 1; }\n    V { \"test_mode\" = 1; }\n    V { \"rst_n\" = 1; }\n  }\n}\n";

        stil << "Pattern \"scan_patterns\" {\n  W \"scan_wft\";\n  Macro \"test_setup\";\n  Ann {* chain test *}\n";
        auto strings = [&](const std::vector<std::string> &parts) {
            std::string text;
            for (size_t i = 0; i < parts.size(); i++) text += (i ? " " : "") + parts[i];
            return text;
        };
        stil << "  \"chain_test\": Call \"load_unload\" { \"si\" = " << strings(run.chain_test.load) << "; }\n";
        for (size_t p = 0; p <= run.patterns.size(); p++) {
            std::vector<std::string> so, si;
            for (const Chain &chain : circuit.chains) {
                so.push_back(p == 0 ? run.chain_test.expected[&chain - &circuit.chains[0]]
                                    : scan_out_string(circuit, chain, run.responses[p - 1]));
                si.push_back(scan_in_string(circuit, chain, p < run.patterns.size() ? &run.patterns[p] : nullptr));
            }
            if (p == run.patterns.size()) {
                stil << "  \"end\": Call \"load_unload\" { \"so\" = " << strings(so) << "; \"si\" = " << strings(si) << "; }\n";
                break;
            }
            const Pattern &pattern = run.patterns[p];
            std::string pi_text;
            for (int i : pi) pi_text += char('0' + pattern.inputs[i]);
            stil << "  \"pattern " << p << "\": Call \"load_unload\" { \"so\" = " << strings(so) << "; \"si\" = " << strings(si) << "; }\n";
            std::string procedure = pattern.reset ? "reset_capture" : pattern.pulses > 1 ? "capture_" + std::to_string(pattern.pulses) : "capture";
            stil << "  Call \"" << procedure << "\" { \"pi\" = " << pi_text << "; \"po\" = "
                 << run.responses[p].outputs << "; }\n";
        }
        stil << "}\n";
        if (!stil) fail("writing " + stil_path + " failed");
    }
    struct stat info;
    long long stil_size = stat(stil_path.c_str(), &info) == 0 ? (long long)info.st_size : -1;

    // Fault list
    {
        std::ofstream list(directory + "/faults.txt");
        if (!list) fail("cannot write " + directory + "/faults.txt");
        list << "# " << nl.top << " collapsed stuck-at faults: class instance pin value pattern unit members\n";
        for (int f : circuit.collapsed) {
            const Fault &fault = circuit.faults[f];
            std::string pattern = fault.fault_class == FaultClass::DS || fault.fault_class == FaultClass::PT ? std::to_string(fault.pattern)
                                : fault.fault_class == FaultClass::DC ? "chain" : "-";
            std::string unit = circuit.unit_of_instance[fault.instance];
            std::replace(unit.begin(), unit.end(), ' ', '_');
            list << class_name(fault.fault_class) << " " << nl.instances[fault.instance].name << " "
                 << circuit.type_of(fault.instance).pins[fault.pin] << " " << fault.value << " " << pattern << " " << unit << " "
                 << fault.members << "\n";
        }
    }

    // Figures
    Tally tally;
    std::map<std::string, Tally> by_unit;
    for (int f : circuit.collapsed) {
        tally.add(circuit.faults[f]);
        by_unit[circuit.unit_of_instance[circuit.faults[f].instance]].add(circuit.faults[f]);
    }
    std::map<std::string, std::array<long long, 3>> by_type;   // instances, pins, faults
    std::vector<uint8_t> counted(nl.instances.size(), 0);
    for (const Fault &fault : circuit.faults) {
        auto &entry = by_type[circuit.type_of(fault.instance).name];
        if (!counted[fault.instance]) {
            counted[fault.instance] = 1;
            entry[0]++;
        }
        if (fault.value == 0) entry[1]++;
        entry[2]++;
    }
    int pads = 0, macros = 0;
    std::map<std::string, int> pad_types, macro_types;
    for (const Instance &inst : nl.instances) {
        const CellType &type = circuit.library->types[inst.type];
        if (type.kind == CellKind::PadInput || type.kind == CellKind::PadOutput || type.kind == CellKind::PadOther) {
            pads++;
            pad_types[type.name]++;
        } else if (type.kind == CellKind::Sram) {
            macros++;
            macro_types[type.name]++;
        }
    }
    std::map<std::string, long long> au_pins = au_by_sram_pin(circuit);
    long long au_hidden = 0;
    for (int f : circuit.collapsed) {
        const Fault &fault = circuit.faults[f];
        if (fault.fault_class == FaultClass::AU && fault.note == hidden_note) au_hidden += fault.members;
    }
    std::map<std::string, long long> groups;
    std::map<std::string, std::string> group_cause;
    for (int f : circuit.collapsed) {
        const Fault &fault = circuit.faults[f];
        if (fault.fault_class == FaultClass::DS || fault.fault_class == FaultClass::DC) continue;
        std::string key = std::string(class_name(fault.fault_class)) + " " + circuit.unit_of_instance[fault.instance] + " " +
                          circuit.type_of(fault.instance).name + "/" + circuit.type_of(fault.instance).pins[fault.pin];
        groups[key] += fault.members;
        group_cause[key] = cause_of(fault);
    }
    std::vector<std::pair<long long, std::string>> largest;
    for (auto &g : groups) largest.push_back({g.second, g.first});
    std::sort(largest.begin(), largest.end(), [](const auto &a, const auto &b) { return a.first != b.first ? a.first > b.first : a.second < b.second; });
    if (largest.size() > 15) largest.resize(15);

    int multi_patterns = 0;
    for (auto &entry : by_pulses) multi_patterns += entry.second;
    int total_patterns = captures + resets + multi_patterns;
    double test_time_us = double(total_patterns + 1 + 1) * double(longest + 1) * 40e-3 + double(extra_pulses) * 40e-3;
    int physical_total = 0;
    for (auto &p : run.physical) physical_total += p.second;
    int falling = 0;
    for (const Flop &flop : circuit.flops) falling += flop.falling;
    int spares = 0;
    for (const Flop &flop : circuit.flops) spares += flop.chain < 0;

    std::ostringstream report;
    report << "Stuck-at patterns of " << nl.top << "\n\n";
    report << "Netlist " << netlist_path << ": " << nl.instances.size() << " instances, " << circuit.flops.size() << " scan flops ("
           << circuit.flops.size() - spares << " in " << circuit.chains.size() << " chains, " << spares << " spare), "
           << falling << " falling-edge cells, " << circuit.clock_gate_count << " clock gates.\n";
    report << "Chains:";
    for (size_t c = 0; c < circuit.chains.size(); c++) report << " " << circuit.chains[c].flops.size();
    report << " cells; the longest has " << longest << ".\n\n";

    report << "Fault list\n";
    report << "  full (uncollapsed) faults   " << circuit.faults.size() << "\n";
    report << "  collapsed faults            " << circuit.collapsed.size() << "\n\n";
    report << "Pins by cell type (two faults per pin)\n";
    report << "  " << std::left << std::setw(26) << "cell" << std::right << std::setw(10) << "instances" << std::setw(10) << "pins"
           << std::setw(10) << "faults" << "\n";
    long long sum_pins = 0, sum_faults = 0;
    for (auto &entry : by_type) {
        report << "  " << std::left << std::setw(26) << entry.first << std::right << std::setw(10) << entry.second[0] << std::setw(10)
               << entry.second[1] << std::setw(10) << entry.second[2] << "\n";
        sum_pins += entry.second[1];
        sum_faults += entry.second[2];
    }
    report << "  " << std::left << std::setw(26) << "total" << std::right << std::setw(10) << "" << std::setw(10) << sum_pins
           << std::setw(10) << sum_faults << "\n\n";
    report << "Outside the fault list\n";
    report << "  pad cells (modelled as buffers)   " << pads << "\n";
    for (auto &p : pad_types) report << "    " << std::left << std::setw(30) << p.first << std::right << p.second << "\n";
    report << "  SRAM macros (black boxes)         " << macros << "\n";
    for (auto &p : macro_types) report << "    " << std::left << std::setw(34) << p.first << std::right << p.second << "\n";
    report << "  physical cells of the layout      " << physical_total << "\n";
    for (auto &p : run.physical) report << "    " << std::left << std::setw(30) << p.first << std::right << p.second << "\n";
    report << "\n";

    report << "Classes            collapsed   uncollapsed\n";
    for (FaultClass c : all_classes)
        report << "  " << std::left << std::setw(16) << class_name(c) << std::right << std::setw(10) << tally.of(c, true)
               << std::setw(14) << tally.of(c, false) << "\n";
    report << "  " << std::left << std::setw(16) << "total" << std::right << std::setw(10) << tally.total(true) << std::setw(14)
           << tally.total(false) << "\n\n";
    report << "Coverage           collapsed   uncollapsed\n";
    report << "  test coverage    " << std::setw(9) << fixed(tally.test_coverage(true), 2) << "%" << std::setw(13)
           << fixed(tally.test_coverage(false), 2) << "%\n";
    report << "  fault coverage   " << std::setw(9) << fixed(tally.fault_coverage(true), 2) << "%" << std::setw(13)
           << fixed(tally.fault_coverage(false), 2) << "%\n";
    report << "Test coverage = (DS + DC) / (all - TI - UU - BL - RE); fault coverage = (DS + DC) / all.\n\n";

    report << "Coverage by unit (collapsed faults)\n";
    report << "  " << std::left << std::setw(34) << "unit" << std::right << std::setw(9) << "faults" << std::setw(9) << "DS+DC"
           << std::setw(8) << "AU" << std::setw(8) << "other" << std::setw(10) << "test %" << "\n";
    for (auto &entry : by_unit) {
        const Tally &t = entry.second;
        long long detected = t.of(FaultClass::DS, true) + t.of(FaultClass::DC, true);
        long long au = t.of(FaultClass::AU, true);
        report << "  " << std::left << std::setw(34) << entry.first << std::right << std::setw(9) << t.total(true) << std::setw(9)
               << detected << std::setw(8) << au << std::setw(8) << t.total(true) - detected - au << std::setw(10)
               << fixed(t.test_coverage(true), 2) << "\n";
    }
    report << "\n";

    report << "AU faults by SRAM macro and pin (uncollapsed faults; a fault is counted at every pin it reaches)\n";
    if (au_pins.empty()) report << "  none\n";
    for (auto &entry : au_pins) report << "  " << std::left << std::setw(70) << entry.first << std::right << entry.second << "\n";
    report << "AU faults of the shift path that the chain test shows only as unknown values: " << au_hidden
           << " uncollapsed.\nThey leave cells unclocked or loading their data input while shifting; cells that no reset\n"
           << "clears in the test setup hold an unknown power-up value, so the simulation cannot show a difference.\n\n";

    if (run.multi_run) {
        report << "Multi-pulse (RAM-sequential) patterns\n";
        report << "  SRAM macros found: " << run.sram_names.size() << "; every pattern loads 0 into each collar's bist_enable cell and\n"
               << "  the chain cell after it, and keeps A_BIST_EN at 0 at every capture edge\n";
        report << "  read register load after a read, found by simulating a written and read word:";
        for (size_t m = 0; m < run.sram_latency.size(); m++)
            report << (m ? ", " : " ") << run.sram_names[m] << " "
                   << (run.sram_latency[m] == 0 ? "not found (a port pin is unconnected)" : std::to_string(run.sram_latency[m]) + (run.sram_latency[m] == 1 ? " edge" : " edges"));
        report << "\n";
        report << "  targets (AU faults that reach SRAM data or address inputs): " << run.multi_targets << ", searched " << run.multi_searched
               << ", tests found " << run.multi_found << ", no test " << run.multi_untestable << ", aborted " << run.multi_aborted
               << ", " << run.multi_backtracks << " backtracks\n";
        report << "  patterns generated " << run.multi_generated << ", refused for the A_BIST_EN rule " << run.multi_refused
               << ", kept after compaction " << multi_patterns << " (";
        bool first_count = true;
        for (auto &entry : by_pulses) {
            report << (first_count ? "" : ", ") << entry.second << " of " << entry.first << " pulses";
            first_count = false;
        }
        if (by_pulses.empty()) report << "none";
        report << "), " << extra_pulses << " extra pulses\n";
        report << "  faults detected by them: " << run.multi_detected << " collapsed, " << run.multi_detected_members << " uncollapsed";
        if (!run.multi_detected_by_class.empty()) {
            report << " (by former class:";
            for (auto &entry : run.multi_detected_by_class) report << " " << entry.first << " " << entry.second;
            report << ")";
        }
        report << "\n";
        report << "  possibly detected (PT, not counted as detected): " << tally.of(FaultClass::PT, true) << " collapsed, "
               << tally.of(FaultClass::PT, false) << " uncollapsed\n";
        report << "  detected faults lost by compaction (must be 0): " << run.multi_lost << "\n\n";
        report << "AU faults by SRAM macro and pin before and after the multi-pulse patterns (uncollapsed)\n";
        std::set<std::string> keys;
        for (auto &entry : run.au_pins_before) keys.insert(entry.first);
        for (auto &entry : au_pins) keys.insert(entry.first);
        report << "  " << std::left << std::setw(62) << "macro and pin" << std::right << std::setw(8) << "before" << std::setw(8) << "after" << "\n";
        for (const std::string &key : keys) {
            auto before = run.au_pins_before.find(key);
            auto after = au_pins.find(key);
            report << "  " << std::left << std::setw(62) << key << std::right << std::setw(8)
                   << (before == run.au_pins_before.end() ? 0 : before->second) << std::setw(8) << (after == au_pins.end() ? 0 : after->second) << "\n";
        }
        report << "\n";
    }

    report << "Largest groups of untested faults (uncollapsed), with the likely cause\n";
    for (auto &entry : largest)
        report << "  " << std::setw(6) << entry.first << "  " << entry.second << ": " << group_cause[entry.second] << "\n";
    report << "\n";

    report << "Patterns\n";
    report << "  chain test                    1\n";
    report << "  capture                       " << captures << "\n";
    report << "  reset capture                 " << resets << "\n";
    for (auto &entry : by_pulses)
        report << "  multi-pulse capture, " << entry.first << " pulses " << std::setw(4) << entry.second << "\n";
    report << "  generated before compaction   " << run.generated << " (random tried " << run.random_tried << ")\n";
    report << "  test time                     " << fixed(test_time_us / 1000.0, 3) << " ms = (" << total_patterns + 1
           << " loads incl. chain test + 1) x (" << longest << " + 1) x 40 ns"
           << (extra_pulses ? " + " + std::to_string(extra_pulses) + " extra pulses x 40 ns" : std::string()) << "\n";
    report << "  STIL size                     " << stil_size << " bytes\n";
    report << "  pattern 0 loads opposite values into chain " << run.boundary_chain << " positions " << run.boundary_position
           << " and " << run.boundary_position + 1 << " (last falling-edge cell and the rising cell after it); their captures are "
           << (run.boundary_known ? "both known" : "not both known in any of 64 tries") << "\n\n";

    report << "Test generation\n";
    report << "  shift-path faults simulated in the chain test: " << run.shift_candidates << "\n";
    report << "  faults that reach only scan enables of cells with data and scan data on one net (RE, no effect in any mode): "
           << run.idle_enable_faults << "\n";
    report << "  shift-path faults still open after the search, simulated again through the chain test with the load of\n"
           << "  pattern 0 on the scan inputs during the unload (as the STIL applies it): " << run.recheck_candidates << ", "
           << run.recheck_collapsed << " detected (class DC, pattern field chain)";
    if (!run.recheck_detected.empty()) {
        report << ", uncollapsed by former class:";
        for (auto &entry : run.recheck_detected) report << " " << entry.first << " " << entry.second;
    }
    report << "\n";
    report << "  faults searched: " << run.searched << ", search limit " << run.backtrack_limit << " backtracks per fault, "
           << run.backtracks_total << " backtracks in all\n";
    report << "  search tests not confirmed by fault simulation: " << run.unconfirmed << "\n";
    report << "  redundant or AU faults detected by the final patterns (must be 0): " << run.contradicted << "\n";
    report << "  faults lost by compaction (must be 0): " << run.lost << "\n";
    report << "  seed " << run.seed << ", threads " << run.threads << "\n";
    report << "  asynchronous resets: " << run.reset_note << "\n";
    report << "  falling-edge cells capture at the falling edge from the state after the rising edge (second evaluation).\n\n";

    report << "Run time\n";
    for (auto &t : run.times)
        report << "  " << std::left << std::setw(30) << t.first << std::right << std::setw(9) << fixed(t.second, 1) << " s\n";
    report << "  " << std::left << std::setw(30) << "total before writing" << std::right << std::setw(9) << fixed(elapsed, 1) << " s\n";
    {
        std::ofstream out(directory + "/report.txt");
        out << report.str();
        if (!out) fail("cannot write report.txt");
    }

    // Summary
    std::ostringstream json;
    json << "{\n";
    json << "  \"top\": \"" << nl.top << "\",\n";
    json << "  \"faults_full\": " << circuit.faults.size() << ",\n";
    json << "  \"faults_collapsed\": " << circuit.collapsed.size() << ",\n";
    json << "  \"classes_collapsed\": {";
    for (size_t i = 0; i < 10; i++) json << (i ? ", " : "") << "\"" << class_name(all_classes[i]) << "\": " << tally.of(all_classes[i], true);
    json << "},\n  \"classes_uncollapsed\": {";
    for (size_t i = 0; i < 10; i++) json << (i ? ", " : "") << "\"" << class_name(all_classes[i]) << "\": " << tally.of(all_classes[i], false);
    json << "},\n";
    json << "  \"test_coverage_collapsed\": " << fixed(tally.test_coverage(true), 4) << ",\n";
    json << "  \"fault_coverage_collapsed\": " << fixed(tally.fault_coverage(true), 4) << ",\n";
    json << "  \"test_coverage_uncollapsed\": " << fixed(tally.test_coverage(false), 4) << ",\n";
    json << "  \"fault_coverage_uncollapsed\": " << fixed(tally.fault_coverage(false), 4) << ",\n";
    json << "  \"patterns\": {\"chain_test\": 1, \"capture\": " << captures << ", \"reset\": " << resets << "},\n";
    json << "  \"longest_chain\": " << longest << ",\n";
    json << "  \"multi_pulse_patterns\": {";
    for (auto it = by_pulses.begin(); it != by_pulses.end(); ++it) json << (it == by_pulses.begin() ? "" : ", ") << "\"" << it->first << "\": " << it->second;
    json << "},\n";
    json << "  \"multi_pulse_extra_pulses\": " << extra_pulses << ",\n";
    json << "  \"multi_pulse_detected_collapsed\": " << run.multi_detected << ",\n";
    json << "  \"multi_pulse_detected_uncollapsed\": " << run.multi_detected_members << ",\n";
    json << "  \"multi_pulse_refused\": " << run.multi_refused << ",\n";
    json << "  \"possibly_detected_collapsed\": " << tally.of(FaultClass::PT, true) << ",\n";
    json << "  \"possibly_detected_uncollapsed\": " << tally.of(FaultClass::PT, false) << ",\n";
    auto pin_table = [&](const std::map<std::string, long long> &table) {
        std::string text = "{";
        for (auto it = table.begin(); it != table.end(); ++it)
            text += std::string(it == table.begin() ? "" : ", ") + "\"" + it->first + "\": " + std::to_string(it->second);
        return text + "}";
    };
    json << "  \"au_by_sram_pin_before_multi_pulse\": " << pin_table(run.multi_run ? run.au_pins_before : au_pins) << ",\n";
    json << "  \"au_by_sram_pin_after_multi_pulse\": " << pin_table(au_pins) << ",\n";
    json << "  \"test_time_ms\": " << fixed(test_time_us / 1000.0, 4) << ",\n";
    json << "  \"stil_bytes\": " << stil_size << ",\n";
    json << "  \"pads\": " << pads << ",\n  \"sram_macros\": " << macros << ",\n  \"physical_cells\": " << physical_total << ",\n";
    json << "  \"search_backtrack_limit\": " << run.backtrack_limit << ",\n";
    json << "  \"seed\": " << run.seed << ",\n  \"threads\": " << run.threads << ",\n";
    json << "  \"run_time_seconds\": {";
    for (size_t i = 0; i < run.times.size(); i++) json << (i ? ", " : "") << "\"" << run.times[i].first << "\": " << fixed(run.times[i].second, 2);
    json << "}\n}\n";
    {
        std::ofstream out(directory + "/summary.json");
        out << json.str();
        if (!out) fail("cannot write summary.json");
    }
    std::cerr << report.str();
}

// Listing of hand-written patterns for the unit tests
void simulate_listing(const Circuit &circuit, const std::string &pattern_file, const std::string &directory) {
    std::ifstream in(pattern_file);
    if (!in) fail("cannot read " + pattern_file);
    const Netlist &nl = circuit.netlist;
    std::vector<Pattern> patterns;
    Pattern current;
    auto fresh = [&]() {
        current = Pattern();
        current.load.assign(circuit.flops.size(), 0);
        current.inputs.assign(circuit.free_inputs.size(), 0);
    };
    fresh();
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        number++;
        std::istringstream fields(line);
        std::string word;
        if (!(fields >> word) || word[0] == '#') continue;
        if (word == "load") {
            int chain;
            std::string bits;
            fields >> chain >> bits;
            if (chain < 0 || chain >= int(circuit.chains.size()) || bits.size() != circuit.chains[chain].flops.size())
                fail("pattern file line " + std::to_string(number) + ": load needs a chain and one bit per cell");
            for (size_t p = 0; p < bits.size(); p++) current.load[circuit.chains[chain].flops[p]] = uint8_t(bits[p] == '1');
        } else if (word == "input") {
            std::string name;
            int value;
            fields >> name >> value;
            bool found = false;
            for (size_t i = 0; i < circuit.free_inputs.size(); i++)
                if (nl.ports[circuit.free_inputs[i]].name == name) {
                    current.inputs[i] = uint8_t(value);
                    found = true;
                }
            if (!found) fail("pattern file line " + std::to_string(number) + ": " + name + " is not a free input");
        } else if (word == "set") {
            std::string name;
            int value;
            fields >> name >> value;
            auto found = nl.instance_by_name.find(name);
            int flop = found == nl.instance_by_name.end() ? -1 : circuit.flop_of_instance[found->second];
            if (flop < 0 || circuit.flops[flop].chain < 0)
                fail("pattern file line " + std::to_string(number) + ": " + name + " is not a chain cell");
            current.load[flop] = uint8_t(value);
        } else if (word == "capture" || word == "reset" || word == "multi") {
            current.reset = word == "reset";
            if (word == "multi") {
                fields >> current.pulses;
                if (current.pulses < 2 || current.pulses > 5)
                    fail("pattern file line " + std::to_string(number) + ": multi needs 2 to 5 pulses");
            }
            patterns.push_back(current);
            fresh();
        } else {
            fail("pattern file line " + std::to_string(number) + ": unknown word " + word);
        }
    }
    make_directory(directory);
    std::ofstream out(directory + "/listing.txt");
    MultiSimulator *multi = new_multi_simulator(circuit, find_srams(circuit));
    auto letter = [](Value v, bool pad) { return v.one & 1 ? (pad ? 'H' : '1') : v.zero & 1 ? (pad ? 'L' : '0') : 'X'; };
    for (size_t p = 0; p < patterns.size(); p++) {
        if (patterns[p].pulses > 1) {
            MultiResponse response;
            simulate_multi_good(multi, patterns[p], response);
            for (size_t k = 0; k < circuit.strobed_outputs.size(); k++)
                out << "output " << p << " " << nl.ports[circuit.strobed_outputs[k]].name << " " << letter(response.outputs[k], true) << "\n";
            for (const Chain &chain : circuit.chains)
                for (int f : chain.flops)
                    out << "unload " << p << " " << nl.instances[circuit.flops[f].instance].name << " " << letter(response.unload[f], false) << "\n";
            for (const std::string &violation : response.violations) out << "violation " << p << " " << violation << "\n";
            if (response.violations.empty()) out << "rule kept " << p << "\n";
            continue;
        }
        Frames frames;
        simulate_batch(circuit, {&patterns[p]}, frames);
        int frame = frames.reset ? 0 : 2;
        for (int port : circuit.strobed_outputs) {
            Value v = frames.net[0][nl.ports[port].net];
            out << "output " << p << " " << nl.ports[port].name << " " << (v.one & 1 ? 'H' : v.zero & 1 ? 'L' : 'X') << "\n";
        }
        for (const Chain &chain : circuit.chains)
            for (int f : chain.flops) {
                Value v = frames.q[frame][f];
                out << "unload " << p << " " << nl.instances[circuit.flops[f].instance].name << " " << (v.one & 1 ? '1' : v.zero & 1 ? '0' : 'X') << "\n";
            }
    }
    for (const Chain &chain : circuit.chains)
        for (int f : chain.flops)
            out << "parity " << nl.instances[circuit.flops[f].instance].name << " " << circuit.flops[f].parity_in << " "
                << circuit.flops[f].parity_out << "\n";
    delete_multi_simulator(multi);
}

// Lines 'fault INSTANCE PIN VALUE CLASS [PHASE]' checked against the run
bool check_expectations(const Circuit &circuit, const std::string &path) {
    std::ifstream in(path);
    if (!in) fail("cannot read " + path);
    const Netlist &nl = circuit.netlist;
    bool good = true;
    int checked = 0;
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream fields(line);
        std::string word, instance, pin, fault_class, phase;
        int value;
        if (!(fields >> word) || word[0] == '#') continue;
        if (word != "fault" || !(fields >> instance >> pin >> value >> fault_class)) fail("cannot read expectation: " + line);
        fields >> phase;
        auto found = nl.instance_by_name.find(instance);
        if (found == nl.instance_by_name.end()) fail("expectation names an unknown instance " + instance);
        int index = -1;
        for (size_t f = 0; f < circuit.faults.size(); f++) {
            const Fault &fault = circuit.faults[f];
            if (fault.instance == found->second && circuit.type_of(fault.instance).pins[fault.pin] == pin && fault.value == value) index = int(f);
        }
        if (index < 0) fail("no fault " + instance + " " + pin + " " + std::to_string(value));
        const Fault &fault = circuit.faults[circuit.faults[index].representative];
        std::string got = class_name(fault.fault_class);
        bool ok = got == fault_class && (phase.empty() || phase == fault.note);
        std::cout << (ok ? "expected " : "MISMATCH ") << instance << " " << pin << " " << value << ": " << got
                  << (fault.note.empty() ? "" : " (" + fault.note + ")") << ", wanted " << fault_class << (phase.empty() ? "" : " " + phase) << "\n";
        good = good && ok;
        checked++;
    }
    if (!checked) fail("no expectations in " + path);
    return good;
}

}  // namespace atpg
