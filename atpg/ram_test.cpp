// Multi-pulse (RAM-sequential) patterns for the faults seen only at SRAM functional inputs
#include "circuit.h"
#include "output.h"

#include <algorithm>
#include <cstdlib>
#include <iostream>
#include <regex>

namespace atpg {

namespace {

// Bus name and bit of a macro pin; a bus connected by one bit has no index
std::pair<std::string, int> split_pin(const std::string &pin) {
    size_t bracket = pin.find('[');
    if (bracket == std::string::npos) return {pin, 0};
    return {pin.substr(0, bracket), std::stoi(pin.substr(bracket + 1))};
}

// A net followed back through buffers and inverters to the scan cell driving it
int driving_flop(const Circuit &circuit, int net) {
    for (int steps = 0; net >= 0 && steps < 64; steps++) {
        if (circuit.source[net] == Source::FlopOutput) return circuit.net_flop[net];
        int g = circuit.driver[net];
        if (g < 0 || circuit.gates[g].inputs.size() != 1) return -1;
        net = circuit.gates[g].inputs[0];
    }
    return -1;
}

}  // namespace

std::vector<SramMacro> find_srams(const Circuit &circuit) {
    const Netlist &nl = circuit.netlist;
    std::vector<SramMacro> list;
    std::regex shape(".*_([0-9]+)x([0-9]+)_.*");
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const CellType &type = circuit.type_of(int(i));
        if (type.kind != CellKind::Sram) continue;
        SramMacro macro;
        macro.instance = int(i);
        macro.name = nl.instances[i].name;

        // Widths from the macro name, or from the connected bus bits where they are wider
        int words = 0, bits = 0;
        std::smatch match;
        if (std::regex_match(type.name, match, shape)) {
            words = std::stoi(match[1]);
            bits = std::stoi(match[2]);
        }
        int address_bits = 0;
        while ((1 << address_bits) < words) address_bits++;
        std::map<std::string, std::vector<int> *> buses = {
            {"A_ADDR", &macro.address}, {"A_DIN", &macro.data_in}, {"A_BM", &macro.mask}, {"A_DOUT", &macro.data_out},
            {"A_BIST_ADDR", &macro.bist_address}, {"A_BIST_DIN", &macro.bist_data_in}, {"A_BIST_BM", &macro.bist_mask}};
        for (auto &bus : buses) {
            bool address = bus.first.find("ADDR") != std::string::npos;
            bus.second->assign(address ? address_bits : bits, -1);
        }
        std::map<std::string, int *> single = {
            {"A_CLK", &macro.clock}, {"A_MEN", &macro.enable}, {"A_WEN", &macro.write}, {"A_REN", &macro.read},
            {"A_BIST_CLK", &macro.bist_clock}, {"A_BIST_EN", &macro.bist_enable}, {"A_BIST_MEN", &macro.bist_memory_enable},
            {"A_BIST_WEN", &macro.bist_write}, {"A_BIST_REN", &macro.bist_read}};
        for (size_t pin = 0; pin < type.pins.size(); pin++) {
            int net = nl.instances[i].pin_net[pin];
            auto name = split_pin(type.pins[pin]);
            auto bus = buses.find(name.first);
            if (bus != buses.end()) {
                if (int(bus->second->size()) <= name.second) bus->second->resize(name.second + 1, -1);
                (*bus->second)[name.second] = net;
                continue;
            }
            auto one = single.find(name.first);
            if (one != single.end()) *one->second = net;
        }
        macro.bist_enable_flop = driving_flop(circuit, macro.bist_enable);
        if (macro.bist_enable_flop >= 0) {
            const Flop &flop = circuit.flops[macro.bist_enable_flop];
            if (flop.chain >= 0 && flop.position + 1 < int(circuit.chains[flop.chain].flops.size()))
                macro.bist_enable_next = circuit.chains[flop.chain].flops[flop.position + 1];
        }
        list.push_back(macro);
    }
    return list;
}

namespace {

struct Stream {
    uint64_t state;
    explicit Stream(uint64_t seed) : state(seed) {}
    uint64_t next() {
        uint64_t z = (state += 0x9e3779b97f4a7c15ull);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
        return z ^ (z >> 31);
    }
};

enum class Access { Data, Address };

struct Target {
    int fault = -1;
    int macro = -1;
    Access kind = Access::Data;
    std::vector<int> bits;             // macro pin bits the fault reaches
};

// Cube of a test: loads and inputs, -1 where free
struct Cube {
    std::vector<int> load, inputs;
    int pulses = 0;
};

constexpr int sequence_periods = 5;

struct Phase {
    Circuit &circuit;
    Run &run;
    int threads;
    int backtrack_limit;
    mutable Stream random;
    std::vector<SramMacro> srams;
    std::vector<int> latency;          // edges from a read to the read register's load, by macro
    SearchModel *model = nullptr;
    MultiSimulator *simulator = nullptr;
    std::vector<std::pair<int, int>> fixed_loads;
    std::vector<int> remaining;        // collapsed faults still open
    std::vector<int> possible_pattern; // per fault, first pattern with a possible detection
    std::vector<FaultSite> sites;

    Phase(Circuit &c, Run &r, uint64_t seed, int t, int limit)
        : circuit(c), run(r), threads(t), backtrack_limit(limit), random(seed ^ 0x5a17e5ull) {}

    int node(int period, int net) const { return sequential_node(model, period, net); }

    // Macro pins in the combinational fanout of a fault
    std::vector<Target> targets_of(int f, const std::map<int, std::vector<std::array<int, 3>>> &pin_of_net) {
        const Fault &fault = circuit.faults[f];
        std::vector<int> stack;
        if (fault.output && fault.net >= 0) stack.push_back(fault.net);
        else
            for (int g : circuit.gates_of_instance[fault.instance]) stack.push_back(circuit.gates[g].output);
        std::set<int> seen;
        std::map<std::pair<int, int>, std::vector<int>> reached;
        while (!stack.empty() && seen.size() < 4000) {
            int net = stack.back();
            stack.pop_back();
            if (!seen.insert(net).second) continue;
            auto found = pin_of_net.find(net);
            if (found != pin_of_net.end())
                for (auto &pin : found->second) reached[{pin[0], pin[1]}].push_back(pin[2]);
            for (auto &reader : circuit.readers[net].gates) stack.push_back(circuit.gates[reader.first].output);
        }
        std::vector<Target> list;
        for (auto &entry : reached) {
            Target target;
            target.fault = f;
            target.macro = entry.first.first;
            target.kind = entry.first.second == 0 ? Access::Data : Access::Address;
            target.bits = entry.second;
            std::sort(target.bits.begin(), target.bits.end());
            list.push_back(target);
        }
        return list;
    }

    // Requirements common to every test: no macro may see A_BIST_EN rise in the capture
    void common(SequenceRequest &request, int pulses) const {
        request.fixed_loads = fixed_loads;
        request.backtrack_limit = backtrack_limit;
        for (const SramMacro &macro : srams)
            for (int period = 0; period < pulses; period++)
                if (macro.bist_enable >= 0) request.values.push_back({node(period, macro.bist_enable), 0});
    }

    void access(SequenceRequest &request, const SramMacro &macro, int period, int write) const {
        request.values.push_back({node(period, macro.enable), 1});
        request.values.push_back({node(period, macro.write), write});
        if (!write) request.values.push_back({node(period, macro.read), 1});
    }

    bool usable(const SramMacro &macro) const {
        if (macro.enable < 0 || macro.write < 0 || macro.read < 0 || macro.bist_enable < 0) return false;
        for (int net : macro.address)
            if (net < 0) return false;
        return true;
    }

    // The read register of a two-cycle wrapper loads two edges after the read, so the macro must stay idle for
    // the edge in between to keep the word on A_DOUT
    void after_read(SequenceRequest &request, size_t macro, int read_period) const {
        if (latency[macro] == 2) request.values.push_back({node(read_period + 1, srams[macro].enable), 0});
    }

    // Data input: a write and a read of the same address at the given periods, an edge between them reading or
    // idle, then the read register's load
    SearchResult search_data(const Target &target, int write, int read, int &pulses) const {
        const SramMacro &macro = srams[target.macro];
        SequenceRequest request;
        pulses = read + 1 + latency[target.macro];
        common(request, pulses);
        request.fault = &circuit.faults[target.fault];
        for (int bit : target.bits) request.observe.push_back(node(write, macro.data_in[bit]));
        access(request, macro, write, 1);
        access(request, macro, read, 0);
        for (int period = write + 1; period < read; period++) request.values.push_back({node(period, macro.write), 0});
        after_read(request, target.macro, read);
        for (int net : macro.address) request.relations.push_back({node(write, net), node(read, net), 1});
        return search_sequence(model, request);
    }

    // Cells that take an A_DOUT bit through at most a few gates
    std::vector<int> read_cells(const SramMacro &macro) const {
        std::vector<int> cells;
        std::set<int> seen;
        std::vector<std::pair<int, int>> stack;
        for (int net : macro.data_out)
            if (net >= 0) stack.push_back({net, 0});
        while (!stack.empty()) {
            auto [net, depth] = stack.back();
            stack.pop_back();
            if (!seen.insert(net).second || depth > 3) continue;
            for (auto &reader : circuit.readers[net].flops)
                if (reader.second == PinData && circuit.flops[reader.first].chain >= 0) cells.push_back(reader.first);
            for (auto &reader : circuit.readers[net].gates) stack.push_back({circuit.gates[reader.first].output, depth + 1});
        }
        std::sort(cells.begin(), cells.end());
        cells.erase(std::unique(cells.begin(), cells.end()), cells.end());
        return cells;
    }

    // Read latency of each macro from the good machine: a word written and read back, three pulses, and whether
    // the read register then holds it. Eight fills are tried, because a collar's read cell loaded at 1 can make a
    // two-cycle wrapper load its read register early.
    void measure_latency() {
        latency.assign(srams.size(), 0);
        for (size_t m = 0; m < srams.size(); m++) {
            const SramMacro &macro = srams[m];
            if (!usable(macro)) continue;
            latency[m] = 2;
            SequenceRequest request;
            common(request, 3);
            access(request, macro, 0, 1);
            access(request, macro, 1, 0);
            for (int net : macro.address) request.relations.push_back({node(0, net), node(1, net), 1});
            SearchResult result = search_sequence(model, request);
            if (result.status != SearchResult::Found) continue;
            Cube cube;
            cube.load = result.load;
            cube.inputs = result.inputs;
            cube.pulses = 3;
            std::vector<int> cells = read_cells(macro);
            bool every = !cells.empty();
            for (int attempt = 0; attempt < 8 && every; attempt++) {
                Pattern pattern = fill(cube);
                MultiResponse good;
                simulate_multi_good(simulator, pattern, good);
                int known = 0;
                for (int f : cells) known += good.unload[f].one == ~0ull || good.unload[f].zero == ~0ull;
                every = 2 * known > int(cells.size());
            }
            if (every) latency[m] = 1;
        }
    }

    // Address input: two writes whose addresses differ in the bit, then a read of the address whose bit is the
    // opposite of the stuck value, and the read register. The fault shows at the first write (write D1 at A, D2
    // at A with the bit flipped, read A) or at the second (D2 at A with the bit flipped, D1 at A, read A with the
    // bit flipped); an address counter can often give only one of the two orders. The periods of the two writes
    // and the read are given; an edge between them may read but not write.
    SearchResult search_address(const Target &target, int bit, int order, const std::array<int, 3> &edges, int data_bit,
                                int &pulses) const {
        const SramMacro &macro = srams[target.macro];
        SequenceRequest request;
        int first = edges[0], second = edges[1], read = edges[2];
        pulses = read + 1 + latency[target.macro];
        common(request, pulses);
        request.fault = &circuit.faults[target.fault];
        request.observe.push_back(node(edges[order], macro.address[bit]));
        access(request, macro, first, 1);
        access(request, macro, second, 1);
        access(request, macro, read, 0);
        for (int period = first + 1; period < read; period++)
            if (period != second) request.values.push_back({node(period, macro.write), 0});
        after_read(request, target.macro, read);
        for (size_t j = 0; j < macro.address.size(); j++) {
            int net = macro.address[j];
            request.relations.push_back({node(first, net), node(second, net), int(j) == bit ? 0 : 1});
            request.relations.push_back({node(first, net), node(read, net), 1});
        }
        request.relations.push_back({node(first, macro.data_in[data_bit]), node(second, macro.data_in[data_bit]), 0});
        return search_sequence(model, request);
    }

    // The usual schedule first, then the others that fit in five pulses
    SearchResult search_target(const Target &target, int &pulses, long long &backtracks) const {
        SearchResult result;
        const SramMacro &macro = srams[target.macro];
        if (!usable(macro)) return result;
        bool short_read = latency[target.macro] == 1;
        if (target.kind == Access::Data) {
            std::vector<std::array<int, 2>> schedules = {{0, 1}, {0, 2}, {1, 2}};
            if (short_read) schedules.insert(schedules.end(), {{0, 3}, {1, 3}, {2, 3}});
            for (const auto &edges : schedules) {
                result = search_data(target, edges[0], edges[1], pulses);
                backtracks += result.backtracks;
                if (result.status == SearchResult::Found) return result;
            }
            return result;
        }
        int bit = target.bits[0];
        std::vector<std::array<int, 3>> schedules = {{0, 1, 2}};
        if (short_read) schedules.insert(schedules.end(), {{0, 1, 3}, {0, 2, 3}, {1, 2, 3}});
        for (const auto &edges : schedules)
            for (int data_bit = 0; data_bit < std::min<int>(2, int(macro.data_in.size())); data_bit++)
                for (int order = 0; order < 2; order++) {
                    if (macro.data_in[data_bit] < 0) continue;
                    result = search_address(target, bit, order, edges, data_bit, pulses);
                    backtracks += result.backtracks;
                    if (result.status == SearchResult::Found) return result;
                    }
        return result;
    }

    Pattern fill(const Cube &cube) const {
        Pattern pattern;
        pattern.pulses = cube.pulses;
        pattern.load.assign(circuit.flops.size(), 0);
        pattern.inputs.assign(circuit.free_inputs.size(), 0);
        for (size_t f = 0; f < circuit.flops.size(); f++)
            pattern.load[f] = uint8_t(cube.load[f] >= 0 ? cube.load[f] : int(random.next() & 1));
        for (size_t k = 0; k < circuit.free_inputs.size(); k++)
            pattern.inputs[k] = uint8_t(cube.inputs[k] >= 0 ? cube.inputs[k] : int(random.next() & 1));
        for (auto &fixed : fixed_loads) pattern.load[fixed.first] = uint8_t(fixed.second);
        return pattern;
    }

    // Faults of 'list' seen by one pattern: definite and possible detections
    void grade(const Pattern &pattern, const MultiResponse &good, const std::vector<int> &list, std::vector<uint8_t> &outcome) {
        outcome.assign(list.size(), 0);
        int batches = int((list.size() + 63) / 64);
        parallel_for(batches, threads, [&](int batch, int) {
            size_t first = size_t(batch) * 64;
            size_t last = std::min(list.size(), first + 64);
            std::vector<FaultSite> batch_sites;
            for (size_t i = first; i < last; i++) batch_sites.push_back(sites[list[i]]);
            uint64_t detected = 0, possible = 0;
            simulate_multi_faults(simulator, pattern, good, batch_sites, detected, possible);
            for (size_t i = first; i < last; i++) {
                int b = int(i - first);
                outcome[i] = ((detected >> b) & 1) ? 1 : ((possible >> b) & 1) ? 2 : 0;
            }
        });
    }

    void run_phase() {
        srams = find_srams(circuit);
        for (const SramMacro &macro : srams) {
            run.sram_names.push_back(macro.name);
            if (macro.bist_enable_flop >= 0 && circuit.flops[macro.bist_enable_flop].chain >= 0)
                fixed_loads.push_back({macro.bist_enable_flop, 0});
            if (macro.bist_enable_next >= 0) fixed_loads.push_back({macro.bist_enable_next, 0});
        }
        std::sort(fixed_loads.begin(), fixed_loads.end());
        fixed_loads.erase(std::unique(fixed_loads.begin(), fixed_loads.end()), fixed_loads.end());
        if (srams.empty()) return;
        run.multi_run = true;

        // Targets: faults seen only at SRAM data and address inputs
        std::map<int, std::vector<std::array<int, 3>>> pin_of_net;
        for (size_t m = 0; m < srams.size(); m++) {
            for (size_t b = 0; b < srams[m].data_in.size(); b++)
                if (srams[m].data_in[b] >= 0) pin_of_net[srams[m].data_in[b]].push_back({int(m), 0, int(b)});
            for (size_t b = 0; b < srams[m].address.size(); b++)
                if (srams[m].address[b] >= 0) pin_of_net[srams[m].address[b]].push_back({int(m), 1, int(b)});
        }
        std::vector<Target> targets;
        for (int f : circuit.collapsed) {
            const Fault &fault = circuit.faults[f];
            if (fault.fault_class != FaultClass::AU || fault.note != "reaches SRAM inputs only") continue;
            std::vector<Target> list = targets_of(f, pin_of_net);
            if (list.empty() || !usable(srams[list[0].macro])) continue;
            run.multi_targets++;
            targets.push_back(list[0]);
        }
        std::stable_sort(targets.begin(), targets.end(), [](const Target &a, const Target &b) {
            if (a.macro != b.macro) return a.macro < b.macro;
            if (a.kind != b.kind) return a.kind < b.kind;
            return a.bits < b.bits;
        });

        for (int f : circuit.collapsed) {
            FaultClass c = circuit.faults[f].fault_class;
            if (c == FaultClass::AU || c == FaultClass::UD || c == FaultClass::AB) remaining.push_back(f);
        }
        sites.resize(circuit.faults.size());
        for (int f : remaining) sites[f] = circuit.site(circuit.faults[f]);
        possible_pattern.assign(circuit.faults.size(), -1);
        std::vector<uint8_t> former(circuit.faults.size(), 0);
        for (int f : remaining) former[f] = uint8_t(circuit.faults[f].fault_class);

        model = new_sequential_model(circuit, sequence_periods);
        simulator = new_multi_simulator(circuit, srams);
        measure_latency();
        for (size_t m = 0; m < srams.size(); m++) run.sram_latency.push_back(latency[m]);

        // Search in chunks, merge the cubes, simulate each pattern against every open fault
        std::vector<Pattern> patterns;
        std::vector<uint8_t> detected(circuit.faults.size(), 0);
        size_t chunk = size_t(4 * threads);
        for (size_t start = 0; start < targets.size(); start += chunk) {
            std::vector<const Target *> list;
            for (size_t i = start; i < std::min(targets.size(), start + chunk); i++)
                if (!detected[targets[i].fault]) list.push_back(&targets[i]);
            std::vector<SearchResult> results(list.size());
            std::vector<int> pulses(list.size(), 0);
            std::vector<long long> backtracks(list.size(), 0);
            parallel_for(int(list.size()), threads, [&](int i, int) {
                results[i] = search_target(*list[i], pulses[i], backtracks[i]);
            });
            std::vector<Cube> cubes;
            for (size_t i = 0; i < list.size(); i++) {
                if (std::getenv("ATPG_DEBUG"))
                    std::cerr << "multi-pulse target " << circuit.netlist.instances[circuit.faults[list[i]->fault].instance].name << " "
                              << circuit.type_of(circuit.faults[list[i]->fault].instance).pins[circuit.faults[list[i]->fault].pin] << " "
                              << circuit.faults[list[i]->fault].value << " " << srams[list[i]->macro].name
                              << (list[i]->kind == Access::Data ? " data" : " address") << " bit " << list[i]->bits[0] << ": "
                              << (results[i].status == SearchResult::Found ? "found" : results[i].status == SearchResult::Aborted ? "aborted" : "no test")
                              << ", " << backtracks[i] << " backtracks\n";
                run.multi_searched++;
                run.multi_backtracks += backtracks[i];
                if (results[i].status == SearchResult::Untestable) run.multi_untestable++;
                if (results[i].status == SearchResult::Aborted) run.multi_aborted++;
                if (results[i].status != SearchResult::Found) continue;
                run.multi_found++;
                const SearchResult &result = results[i];
                int placed = -1;
                for (size_t p = 0; p < cubes.size() && placed < 0; p++) {
                    if (cubes[p].pulses != pulses[i]) continue;
                    bool fits = true;
                    for (size_t f = 0; f < result.load.size() && fits; f++)
                        if (result.load[f] >= 0 && cubes[p].load[f] >= 0 && cubes[p].load[f] != result.load[f]) fits = false;
                    for (size_t k = 0; k < result.inputs.size() && fits; k++)
                        if (result.inputs[k] >= 0 && cubes[p].inputs[k] >= 0 && cubes[p].inputs[k] != result.inputs[k]) fits = false;
                    if (fits) placed = int(p);
                }
                if (placed < 0) {
                    placed = int(cubes.size());
                    Cube cube;
                    cube.load.assign(circuit.flops.size(), -1);
                    cube.inputs.assign(circuit.free_inputs.size(), -1);
                    cube.pulses = pulses[i];
                    cubes.push_back(cube);
                }
                for (size_t f = 0; f < result.load.size(); f++)
                    if (result.load[f] >= 0) cubes[placed].load[f] = result.load[f];
                for (size_t k = 0; k < result.inputs.size(); k++)
                    if (result.inputs[k] >= 0) cubes[placed].inputs[k] = result.inputs[k];
            }
            for (const Cube &cube : cubes) {
                Pattern pattern = fill(cube);
                run.multi_generated++;
                MultiResponse good;
                simulate_multi_good(simulator, pattern, good);
                if (!good.violations.empty()) {
                    run.multi_refused++;
                    continue;
                }
                std::vector<int> open;
                for (int f : remaining)
                    if (!detected[f]) open.push_back(f);
                std::vector<uint8_t> outcome;
                grade(pattern, good, open, outcome);
                int found = 0;
                for (size_t i = 0; i < open.size(); i++)
                    if (outcome[i] == 1) {
                        detected[open[i]] = 1;
                        found++;
                    }
                if (found) patterns.push_back(pattern);
            }
            if (std::getenv("ATPG_PROGRESS"))
                std::cerr << "multi-pulse: " << start + list.size() << " of " << targets.size() << " targets, "
                          << patterns.size() << " patterns\n";
        }
        delete_search_model(model);
        model = nullptr;

        // Reverse-order compaction, then the final simulation in order
        std::vector<int> caught;
        for (int f : remaining)
            if (detected[f]) caught.push_back(f);
        std::vector<uint8_t> keep(patterns.size(), 0);
        for (int p = int(patterns.size()) - 1; p >= 0 && !caught.empty(); p--) {
            MultiResponse good;
            simulate_multi_good(simulator, patterns[p], good);
            std::vector<uint8_t> outcome;
            grade(patterns[p], good, caught, outcome);
            std::vector<int> next;
            for (size_t i = 0; i < caught.size(); i++) {
                if (outcome[i] == 1) keep[p] = 1;
                else next.push_back(caught[i]);
            }
            caught.swap(next);
        }
        run.multi_first = int(run.patterns.size());
        std::vector<int> open = remaining;
        for (size_t p = 0; p < patterns.size(); p++) {
            if (!keep[p]) continue;
            int number = int(run.patterns.size());
            MultiResponse good;
            simulate_multi_good(simulator, patterns[p], good);
            if (!good.violations.empty()) fail("multi-pulse pattern " + std::to_string(number) + " breaks the A_BIST_EN rule");
            std::vector<uint8_t> outcome;
            grade(patterns[p], good, open, outcome);
            std::vector<int> next;
            for (size_t i = 0; i < open.size(); i++) {
                Fault &fault = circuit.faults[open[i]];
                if (outcome[i] == 1) {
                    run.multi_detected++;
                    run.multi_detected_members += fault.members;
                    run.multi_detected_by_class[class_name(FaultClass(former[open[i]]))] += fault.members;
                    fault.fault_class = FaultClass::DS;
                    fault.pattern = number;
                    fault.note = "multi-pulse";
                    continue;
                }
                if (outcome[i] == 2 && possible_pattern[open[i]] < 0) possible_pattern[open[i]] = number;
                next.push_back(open[i]);
            }
            open.swap(next);
            run.patterns.push_back(patterns[p]);
            Response response;
            for (const Value &v : good.outputs) response.outputs.push_back(v.one == ~0ull ? 'H' : v.zero == ~0ull ? 'L' : 'X');
            response.unload.assign(circuit.flops.size(), 'X');
            for (size_t f = 0; f < circuit.flops.size(); f++) {
                Value v = good.unload[f];
                response.unload[f] = v.one == ~0ull ? '1' : v.zero == ~0ull ? '0' : 'X';
            }
            run.responses.push_back(response);
        }
        for (int f : remaining)
            if (detected[f] && circuit.faults[f].fault_class != FaultClass::DS) run.multi_lost++;
        for (int f : open) {
            if (possible_pattern[f] < 0) continue;
            Fault &fault = circuit.faults[f];
            fault.fault_class = FaultClass::PT;
            fault.pattern = possible_pattern[f];
            fault.note = "possibly detected by a multi-pulse pattern";
        }
        delete_multi_simulator(simulator);
        simulator = nullptr;
    }
};

}  // namespace

void multi_pulse_phase(Circuit &circuit, Run &run, uint64_t seed, int threads, int backtrack_limit) {
    run.au_pins_before = au_by_sram_pin(circuit);
    Phase phase(circuit, run, seed, threads, backtrack_limit);
    phase.run_phase();
}

}  // namespace atpg
