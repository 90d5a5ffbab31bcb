// Stuck-at scan patterns: fault list, chain test, random and deterministic captures, compaction, STIL
#include "circuit.h"
#include "output.h"

#include <algorithm>
#include <chrono>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>

using namespace atpg;

namespace {

struct Options {
    std::string liberty, netlist, chains, def, out, expect, simulate;
    uint64_t seed = 1;
    int threads = 4;
    int backtracks = 2000;
    int random_batches = 48;
    bool multi_pulse = true;
};

Options parse_options(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string name = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) fail("option " + name + " needs a value");
            return argv[++i];
        };
        if (name == "--liberty") options.liberty = value();
        else if (name == "--netlist") options.netlist = value();
        else if (name == "--chains") options.chains = value();
        else if (name == "--def") options.def = value();
        else if (name == "--out") options.out = value();
        else if (name == "--seed") options.seed = std::stoull(value());
        else if (name == "--threads") options.threads = std::stoi(value());
        else if (name == "--backtracks") options.backtracks = std::stoi(value());
        else if (name == "--random-batches") options.random_batches = std::stoi(value());
        else if (name == "--expect") options.expect = value();
        else if (name == "--simulate") options.simulate = value();
        else if (name == "--multi-pulse") {
            std::string setting = value();
            if (setting != "on" && setting != "off") fail("--multi-pulse takes on or off");
            options.multi_pulse = setting == "on";
        }
        else fail("unknown option " + name);
    }
    if (options.liberty.empty() || options.netlist.empty() || options.chains.empty() || options.out.empty())
        fail("usage: atpg --liberty LIB --netlist V --chains TXT [--def DEF] --out DIR [--seed N] [--threads N] "
             "[--backtracks N] [--random-batches N] [--multi-pulse on|off] [--expect FILE] [--simulate FILE]");
    if (options.threads < 1) fail("--threads must be at least 1");
    return options;
}

class Clock {
public:
    Clock() : start(std::chrono::steady_clock::now()) {}
    double seconds() const { return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count(); }

private:
    std::chrono::steady_clock::time_point start;
};

// Deterministic generator, one stream per use
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed) {}
    uint64_t next() {
        uint64_t z = (state += 0x9e3779b97f4a7c15ull);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
        return z ^ (z >> 31);
    }
    int bit() { return int(next() & 1); }
};

struct Generator {
    Circuit &circuit;
    Options options;
    Run run;
    std::vector<FaultSite> sites;
    std::vector<FaultSimulator *> simulators;

    Generator(Circuit &c, const Options &o) : circuit(c), options(o) {
        for (int t = 0; t < options.threads; t++) simulators.push_back(new_fault_simulator(circuit));
        sites.resize(circuit.faults.size());
        for (int f : circuit.collapsed) sites[f] = circuit.site(circuit.faults[f]);
    }
    ~Generator() {
        for (FaultSimulator *s : simulators) delete_fault_simulator(s);
    }

    Pattern random_pattern(Random &random, bool reset) {
        Pattern pattern;
        pattern.reset = reset;
        pattern.load.assign(circuit.flops.size(), 0);
        pattern.inputs.assign(circuit.free_inputs.size(), 0);
        for (auto &bit : pattern.load) bit = uint8_t(random.bit());
        for (auto &bit : pattern.inputs) bit = uint8_t(random.bit());
        return pattern;
    }

    // Fault simulation of up to 64 patterns of one kind; returns the detecting patterns per fault
    std::vector<uint64_t> simulate(const std::vector<const Pattern *> &batch, const std::vector<int> &faults, Frames &frames) {
        simulate_batch(circuit, batch, frames);
        uint64_t valid = batch.size() == 64 ? ~0ull : ((1ull << batch.size()) - 1);
        std::vector<uint64_t> detected(faults.size(), 0);
        parallel_for(int(faults.size()), options.threads, [&](int i, int t) {
            detected[i] = simulate_fault(simulators[t], frames, sites[faults[i]]) & valid;
        });
        return detected;
    }

    std::vector<int> faults_of_class(FaultClass fault_class) const {
        std::vector<int> list;
        for (int f : circuit.collapsed)
            if (circuit.faults[f].fault_class == fault_class) list.push_back(f);
        return list;
    }

    // Loads of the last falling-edge cell and the rising cell after it, opposite
    void mark_boundary(Pattern &pattern) {
        for (const Chain &chain : circuit.chains) {
            int last_falling = -1;
            for (size_t p = 0; p < chain.flops.size(); p++)
                if (circuit.flops[chain.flops[p]].falling) last_falling = int(p);
            if (last_falling < 0 || last_falling + 1 >= int(chain.flops.size())) continue;
            int value = pattern.load[chain.flops[last_falling]];
            pattern.load[chain.flops[last_falling + 1]] = uint8_t(1 - value);
            run.boundary_chain = int(&chain - &circuit.chains[0]);
            run.boundary_position = last_falling;
        }
    }

    // Pattern 0: of 64 random patterns with opposite boundary loads, the first whose two boundary cells
    // capture known values
    void choose_boundary(std::vector<Pattern> &patterns) {
        for (Pattern &pattern : patterns) mark_boundary(pattern);
        if (run.boundary_chain < 0) return;
        const Chain &chain = circuit.chains[run.boundary_chain];
        int last = chain.flops[run.boundary_position], next = chain.flops[run.boundary_position + 1];
        std::vector<const Pattern *> pointers;
        for (auto &p : patterns) pointers.push_back(&p);
        Frames frames;
        simulate_batch(circuit, pointers, frames);
        Value a = frames.q[2][last], b = frames.q[2][next];
        uint64_t known = (a.one | a.zero) & (b.one | b.zero);
        run.boundary_known = known != 0;
        if (known) std::swap(patterns[0], patterns[__builtin_ctzll(known)]);
    }

    void random_phase(Random &random) {
        std::vector<int> targets = faults_of_class(FaultClass::UD);
        Frames frames;
        int quiet = 0;
        for (int batch = 0; batch < options.random_batches && !targets.empty(); batch++) {
            std::vector<Pattern> patterns;
            for (int b = 0; b < 64; b++) patterns.push_back(random_pattern(random, false));
            if (batch == 0) choose_boundary(patterns);
            std::vector<const Pattern *> pointers;
            for (auto &p : patterns) pointers.push_back(&p);
            std::vector<uint64_t> detected = simulate(pointers, targets, frames);
            int found = credit(patterns, detected, targets, batch == 0, "random");
            run.random_tried += 64;
            if (found < 16) quiet++;
            else quiet = 0;
            if (quiet >= 2) break;
        }
    }

    // Keeps the patterns that detect new faults; drops those faults from the targets
    int credit(const std::vector<Pattern> &patterns, const std::vector<uint64_t> &detected, std::vector<int> &targets,
               bool keep_first, const char *phase) {
        std::vector<int> index(patterns.size(), -1);
        std::vector<int> remaining;
        int found = 0;

        // The boundary pattern stays, and first, even when it finds nothing new
        if (keep_first) {
            index[0] = int(run.patterns.size());
            run.patterns.push_back(patterns[0]);
        }
        for (size_t i = 0; i < targets.size(); i++) {
            if (!detected[i]) {
                remaining.push_back(targets[i]);
                continue;
            }
            int b = __builtin_ctzll(detected[i]);
            if (index[b] < 0) {
                index[b] = int(run.patterns.size());
                run.patterns.push_back(patterns[b]);
            }
            Fault &fault = circuit.faults[targets[i]];
            fault.fault_class = FaultClass::DS;
            fault.pattern = index[b];
            fault.note = phase;
            found++;
        }
        targets.swap(remaining);
        return found;
    }

    void reset_phase(Random &random) {
        std::vector<int> targets = faults_of_class(FaultClass::UD);
        Frames frames;
        std::vector<Pattern> patterns;
        for (int b = 0; b < 32; b++) patterns.push_back(random_pattern(random, true));
        std::vector<const Pattern *> pointers;
        for (auto &p : patterns) pointers.push_back(&p);
        std::vector<uint64_t> detected = simulate(pointers, targets, frames);
        run.reset_found = credit(patterns, detected, targets, false, "reset");
    }

    void search_phase(Random &random) {
        SearchModel *model = new_search_model(circuit);
        std::vector<int> targets;
        for (int f : faults_of_class(FaultClass::UD)) {
            const Fault &fault = circuit.faults[f];
            const CellType &type = circuit.type_of(fault.instance);
            // Reset pins are left to the reset patterns
            if (type.kind == CellKind::ScanFlop && type.pins[fault.pin] == "RESET_B") continue;
            targets.push_back(f);
        }
        std::vector<uint8_t> done(circuit.faults.size(), 0);
        int chunk = 32 * options.threads;
        Frames frames;
        for (size_t start = 0; start < targets.size(); start += chunk) {
            std::vector<int> list;
            for (size_t i = start; i < std::min(targets.size(), start + chunk); i++)
                if (circuit.faults[targets[i]].fault_class == FaultClass::UD) list.push_back(targets[i]);
            std::vector<SearchResult> results(list.size());
            std::vector<uint8_t> sram_only(list.size(), 0);
            parallel_for(int(list.size()), options.threads, [&](int i, int) {
                results[i] = search(model, circuit.faults[list[i]], false, options.backtracks);
                if (results[i].status != SearchResult::Untestable) return;

                // Redundant only if no values of the SRAM outputs give a test either
                SearchResult free = search(model, circuit.faults[list[i]], true, options.backtracks);
                if (free.status == SearchResult::Found) sram_only[i] = 1;
                else if (free.status == SearchResult::Aborted) results[i].status = SearchResult::Aborted;
            });
            run.searched += int(list.size());

            // Merge the cubes into as few patterns as possible
            std::vector<std::vector<int>> load_cubes, input_cubes;
            std::vector<std::vector<int>> owners;
            for (size_t i = 0; i < list.size(); i++) {
                Fault &fault = circuit.faults[list[i]];
                SearchResult &result = results[i];
                run.backtracks_total += result.backtracks;
                if (sram_only[i]) {
                    fault.fault_class = FaultClass::AU;
                    fault.note = "testable only with known SRAM outputs";
                    continue;
                }
                if (result.status == SearchResult::Untestable && fault.note == "chain test effect hidden by unknown values") {
                    fault.fault_class = FaultClass::AU;
                    continue;
                }
                if (result.status == SearchResult::Untestable && fault.shift_path) {
                    // No capture sees it, yet it may still disturb some other shift than the chain test's
                    fault.note = "no capture test; acts on shifting, which the chain test does not show";
                    continue;
                }
                if (result.status == SearchResult::Untestable) {
                    fault.fault_class = FaultClass::RE;
                    continue;
                }
                if (result.status == SearchResult::Aborted) {
                    fault.fault_class = FaultClass::AB;
                    continue;
                }
                int placed = -1;
                for (size_t p = 0; p < load_cubes.size() && placed < 0; p++) {
                    bool fits = true;
                    for (size_t f = 0; f < result.load.size() && fits; f++)
                        if (result.load[f] >= 0 && load_cubes[p][f] >= 0 && load_cubes[p][f] != result.load[f]) fits = false;
                    for (size_t k = 0; k < result.inputs.size() && fits; k++)
                        if (result.inputs[k] >= 0 && input_cubes[p][k] >= 0 && input_cubes[p][k] != result.inputs[k]) fits = false;
                    if (fits) placed = int(p);
                }
                if (placed < 0) {
                    placed = int(load_cubes.size());
                    load_cubes.push_back(std::vector<int>(circuit.flops.size(), -1));
                    input_cubes.push_back(std::vector<int>(circuit.free_inputs.size(), -1));
                    owners.push_back({});
                }
                for (size_t f = 0; f < result.load.size(); f++)
                    if (result.load[f] >= 0) load_cubes[placed][f] = result.load[f];
                for (size_t k = 0; k < result.inputs.size(); k++)
                    if (result.inputs[k] >= 0) input_cubes[placed][k] = result.inputs[k];
                owners[placed].push_back(list[i]);
            }

            // Fill, simulate against every remaining fault, 64 patterns at a time
            for (size_t first = 0; first < load_cubes.size(); first += 64) {
                std::vector<Pattern> patterns;
                std::vector<int> targeted;
                for (size_t p = first; p < std::min(load_cubes.size(), first + 64); p++) {
                    Pattern pattern = random_pattern(random, false);
                    for (size_t f = 0; f < circuit.flops.size(); f++)
                        if (load_cubes[p][f] >= 0) pattern.load[f] = uint8_t(load_cubes[p][f]);
                    for (size_t k = 0; k < circuit.free_inputs.size(); k++)
                        if (input_cubes[p][k] >= 0) pattern.inputs[k] = uint8_t(input_cubes[p][k]);
                    patterns.push_back(pattern);
                    targeted.insert(targeted.end(), owners[p].begin(), owners[p].end());
                }
                std::vector<int> remaining = faults_of_class(FaultClass::UD);
                std::vector<int> also = faults_of_class(FaultClass::AB);
                remaining.insert(remaining.end(), also.begin(), also.end());
                std::vector<const Pattern *> pointers;
                for (auto &p : patterns) pointers.push_back(&p);
                std::vector<uint64_t> detected = simulate(pointers, remaining, frames);
                credit(patterns, detected, remaining, false, "search");
                for (int f : targeted)
                    if (circuit.faults[f].fault_class == FaultClass::UD) {
                        circuit.faults[f].note = "search test not confirmed by simulation";
                        run.unconfirmed++;
                        if (std::getenv("ATPG_DEBUG"))
                            std::cerr << "unconfirmed " << circuit.netlist.instances[circuit.faults[f].instance].name << " "
                                      << circuit.type_of(circuit.faults[f].instance).pins[circuit.faults[f].pin] << " "
                                      << circuit.faults[f].value << "\n";
                    }
            }
        }
        delete_search_model(model);
    }

    // Reverse-order fault simulation: a pattern stays when it is the last to detect some fault
    void compact() {
        std::vector<int> detected_faults = faults_of_class(FaultClass::DS);
        std::vector<uint8_t> keep(run.patterns.size(), 0);
        if (!run.patterns.empty()) keep[0] = 1;
        std::vector<int> remaining = detected_faults;
        Frames frames;
        int end = int(run.patterns.size());
        while (end > 0 && !remaining.empty()) {
            bool reset = run.patterns[end - 1].reset;
            int begin = end;
            while (begin > 0 && end - begin < 64 && run.patterns[begin - 1].reset == reset) begin--;
            std::vector<const Pattern *> pointers;
            for (int p = begin; p < end; p++) pointers.push_back(&run.patterns[p]);
            std::vector<uint64_t> detected = simulate(pointers, remaining, frames);
            std::vector<int> next;
            for (size_t i = 0; i < remaining.size(); i++) {
                if (!detected[i]) {
                    next.push_back(remaining[i]);
                    continue;
                }
                keep[begin + 63 - __builtin_clzll(detected[i])] = 1;
            }
            remaining.swap(next);
            end = begin;
        }
        std::vector<Pattern> kept;
        for (size_t p = 0; p < run.patterns.size(); p++)
            if (keep[p] && !run.patterns[p].reset) kept.push_back(run.patterns[p]);
        for (size_t p = 0; p < run.patterns.size(); p++)
            if (keep[p] && run.patterns[p].reset) kept.push_back(run.patterns[p]);
        run.patterns.swap(kept);
    }

    // Final simulation: expected responses and the first pattern of every detected fault
    void finish() {
        std::vector<int> targets;
        for (int f : circuit.collapsed) {
            FaultClass c = circuit.faults[f].fault_class;
            if (c == FaultClass::DS || c == FaultClass::UD || c == FaultClass::AB || c == FaultClass::RE || c == FaultClass::AU) {
                if (c == FaultClass::DS) circuit.faults[f].pattern = -1;
                targets.push_back(f);
            }
        }
        std::vector<uint8_t> was(circuit.faults.size(), 0);
        for (int f : targets) was[f] = uint8_t(circuit.faults[f].fault_class);
        Frames frames;
        run.responses.resize(run.patterns.size());
        for (size_t first = 0; first < run.patterns.size();) {
            bool reset = run.patterns[first].reset;
            size_t last = first;
            while (last < run.patterns.size() && last - first < 64 && run.patterns[last].reset == reset) last++;
            std::vector<const Pattern *> pointers;
            for (size_t p = first; p < last; p++) pointers.push_back(&run.patterns[p]);
            std::vector<uint64_t> detected = simulate(pointers, targets, frames);
            record_responses(frames, int(first), int(last));
            std::vector<int> next;
            for (size_t i = 0; i < targets.size(); i++) {
                Fault &fault = circuit.faults[targets[i]];
                if (!detected[i]) {
                    next.push_back(targets[i]);
                    continue;
                }
                FaultClass before = FaultClass(was[targets[i]]);
                if (before == FaultClass::RE || before == FaultClass::AU) run.contradicted++;
                if (before != FaultClass::DS) fault.note = "detected by chance";
                fault.fault_class = FaultClass::DS;
                fault.pattern = int(first) + __builtin_ctzll(detected[i]);
            }
            targets.swap(next);
            first = last;
        }
        for (int f : targets)
            if (circuit.faults[f].fault_class == FaultClass::DS) {
                circuit.faults[f].fault_class = FaultClass::UD;
                circuit.faults[f].pattern = -1;
                run.lost++;
            }
    }

    void record_responses(const Frames &frames, int first, int last) {
        for (int p = first; p < last; p++) {
            int bit = p - first;
            Response &response = run.responses[p];
            response.outputs.clear();
            for (int port : circuit.strobed_outputs) {
                Value v = frames.net[0][circuit.netlist.ports[port].net];
                response.outputs.push_back((v.one >> bit) & 1 ? 'H' : (v.zero >> bit) & 1 ? 'L' : 'X');
            }
            int frame = frames.reset ? 0 : 2;
            response.unload.assign(circuit.flops.size(), 'X');
            for (size_t f = 0; f < circuit.flops.size(); f++) {
                Value v = frames.q[frame][f];
                response.unload[f] = (v.one >> bit) & 1 ? '1' : (v.zero >> bit) & 1 ? '0' : 'X';
            }
        }
    }
};

// Capture and reset checks of the asynchronous resets
std::string reset_check(const Circuit &circuit) {
    size_t nets = circuit.netlist.net_names.size();
    std::vector<Value> net(nets, value_x()), q(circuit.flops.size(), value_x()), latch(circuit.clock_gate_count, value_x()), out;
    for (int p : circuit.input_ports) net[circuit.netlist.ports[p].net] = value_x();
    std::map<std::string, int> capture = {{"clk", 0}, {"rst_n", 1}, {"scan_en", 0}, {"test_mode", 1}, {"adc_clk", 0}, {"spi_sclk", 0}};
    for (auto &entry : capture) {
        int p = circuit.port(entry.first);
        if (p >= 0) net[circuit.netlist.ports[p].net] = value_const(entry.second);
    }
    for (size_t f = 0; f < circuit.flops.size(); f++)
        if (circuit.flops[f].chain < 0) q[f] = reset_value(circuit.constant[circuit.flops[f].net[PinReset]], q[f]);
    evaluate(circuit, net, q, latch, out, nullptr);
    int open = 0;
    std::string first;
    for (const Flop &flop : circuit.flops) {
        if (flop.chain < 0) continue;
        if (net[flop.net[PinReset]] != value_const(1)) {
            if (!open) first = circuit.netlist.instances[flop.instance].name;
            open++;
        }
    }
    if (!open) return "no RESET_B of a chain cell can be 0 in a capture (rst_n = 1): each one is 1 whatever the free inputs and the loaded state";
    return std::to_string(open) + " chain cells have a RESET_B that can be 0 in a capture (first: " + first +
           "); the simulation clears such a cell as soon as the inputs are applied";
}

// A scan cell whose data and scan data pins are on one net loads the same value whatever its scan enable, so
// a fault that reaches only such scan enable pins can never change a value
int idle_scan_enables(Circuit &circuit) {
    auto idle = [&](int flop) {
        const Flop &cell = circuit.flops[flop];
        return cell.net[PinData] >= 0 && cell.net[PinData] == cell.net[PinScanData];
    };
    std::vector<uint8_t> port_net(circuit.netlist.net_names.size(), 0);
    for (const Port &port : circuit.netlist.ports)
        if (port.net >= 0) port_net[port.net] = 1;
    int count = 0;
    for (int f : circuit.collapsed) {
        Fault &fault = circuit.faults[f];
        if (fault.fault_class != FaultClass::UD) continue;
        FaultSite site = circuit.site(fault);
        bool only = false;
        if (site.flop >= 0) {
            only = site.flop_pin == PinScanEnable && idle(site.flop);
        } else if (site.stem_net >= 0 && !port_net[site.stem_net]) {
            const NetReaders &readers = circuit.readers[site.stem_net];
            only = readers.gates.empty() && !readers.flops.empty() && readers.pin_count == int(readers.flops.size());
            for (auto &reader : readers.flops) only = only && reader.second == PinScanEnable && idle(reader.first);
        }
        if (!only) continue;
        fault.fault_class = FaultClass::RE;
        fault.note = idle_enable_note;
        count++;
    }
    return count;
}

}  // namespace

int main(int argc, char **argv) {
    try {
        Options options = parse_options(argc, argv);
        Clock total;

        Clock phase;
        Library library = read_liberty(options.liberty);
        Netlist netlist = read_verilog(options.netlist, library);
        std::vector<ChainCell> chain_cells = read_chains(options.chains);
        std::map<std::string, int> physical;
        if (!options.def.empty()) physical = physical_cells_from_def(options.def, netlist);
        Circuit circuit = build_circuit(library, std::move(netlist), chain_cells);
        trace_chains(circuit);
        build_faults(circuit);
        assign_units(circuit);
        Generator generator(circuit, options);
        Run &run = generator.run;
        run.physical = physical;
        run.seed = options.seed;
        run.threads = options.threads;
        run.backtrack_limit = options.backtracks;
        run.reset_note = reset_check(circuit);
        run.times.push_back({"read, model and fault list", phase.seconds()});
        std::cerr << "faults: " << circuit.faults.size() << " full, " << circuit.collapsed.size() << " collapsed\n";

        if (!options.simulate.empty()) {
            simulate_listing(circuit, options.simulate, options.out);
            return 0;
        }

        // Chain test
        phase = Clock();
        std::vector<int> candidates;
        for (int f : circuit.collapsed)
            if (circuit.faults[f].fault_class == FaultClass::UD && circuit.faults[f].shift_path) candidates.push_back(f);
        std::vector<uint8_t> detected;
        ShiftResult chain = chain_test(circuit, candidates, detected, options.threads);
        for (size_t i = 0; i < candidates.size(); i++) {
            if (detected[i] == 1) circuit.faults[candidates[i]].fault_class = FaultClass::DC;

            if (detected[i] == 2) circuit.faults[candidates[i]].note = "chain test effect hidden by unknown values";
        }
        run.chain_test = chain;
        run.shift_candidates = int(candidates.size());
        run.idle_enable_faults = idle_scan_enables(circuit);
        run.times.push_back({"chain test simulation", phase.seconds()});
        std::cerr << "chain test: " << candidates.size() << " shift-path faults simulated, "
                  << std::count(detected.begin(), detected.end(), 1) << " detected, "
                  << std::count(detected.begin(), detected.end(), 2) << " hidden by unknown values\n";

        Random random(options.seed);
        phase = Clock();
        generator.random_phase(random);
        run.times.push_back({"random patterns", phase.seconds()});
        std::cerr << "random: " << run.patterns.size() << " patterns kept of " << run.random_tried << "\n";

        phase = Clock();
        generator.reset_phase(random);
        run.times.push_back({"reset patterns", phase.seconds()});

        phase = Clock();
        generator.search_phase(random);
        run.times.push_back({"deterministic search", phase.seconds()});
        std::cerr << "search: " << run.searched << " faults searched, " << run.patterns.size() << " patterns\n";

        phase = Clock();
        run.generated = int(run.patterns.size());
        generator.compact();
        run.times.push_back({"compaction", phase.seconds()});

        phase = Clock();
        generator.finish();

        // The shift simulation through the load, capture and unload of pattern 0 must agree with the capture simulation
        if (!run.patterns.empty()) {
            FirstPattern first;
            first.pattern = &run.patterns[0];
            for (const Chain &chain : circuit.chains) {
                first.load.push_back(scan_in_string(circuit, chain, &run.patterns[0]));
                first.expected.push_back(scan_out_string(circuit, chain, run.responses[0]));
            }
            check_first_pattern(circuit, run.chain_test, first);
            run.times.push_back({"final simulation", phase.seconds()});

            // Shift-path faults left open, again through the chain test with pattern 0's load on the scan inputs
            phase = Clock();
            std::vector<int> open;
            for (int f : circuit.collapsed) {
                const Fault &fault = circuit.faults[f];
                bool untested = fault.fault_class == FaultClass::AU || fault.fault_class == FaultClass::UD ||
                                fault.fault_class == FaultClass::AB;
                if (untested && fault.shift_path) open.push_back(f);
            }
            std::vector<uint8_t> seen;
            recheck_chain_test(circuit, run.chain_test, first.load, open, seen, options.threads);
            run.recheck_candidates = int(open.size());
            for (size_t i = 0; i < open.size(); i++) {
                if (seen[i] != 1) continue;
                Fault &fault = circuit.faults[open[i]];
                run.recheck_detected[class_name(fault.fault_class)] += fault.members;
                run.recheck_collapsed++;
                fault.fault_class = FaultClass::DC;
                fault.note = "chain test unload with the load of pattern 0";
            }
            run.times.push_back({"chain test with pattern 0 load", phase.seconds()});
            std::cerr << "chain test again: " << open.size() << " open shift-path faults, " << run.recheck_collapsed << " detected\n";
        } else {
            run.times.push_back({"final simulation", phase.seconds()});
        }

        // Multi-pulse patterns after every single-capture pattern, so that those keep their numbers
        if (options.multi_pulse) {
            phase = Clock();
            multi_pulse_phase(circuit, run, options.seed, options.threads, options.backtracks);
            run.times.push_back({"multi-pulse patterns", phase.seconds()});
            std::cerr << "multi-pulse: " << run.patterns.size() - run.multi_first << " patterns, " << run.multi_detected
                      << " faults detected\n";
        }

        write_outputs(circuit, run, options.out, options.netlist, total.seconds());
        if (!options.expect.empty()) return check_expectations(circuit, options.expect) ? 0 : 1;
        return 0;
    } catch (const std::exception &error) {
        std::cerr << "atpg: error: " << error.what() << "\n";
        return 2;
    }
}
