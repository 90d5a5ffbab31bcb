// Fault grading of the functional test
#include "grading.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <thread>

using namespace grading;

namespace {

struct Options {
    std::string liberty, netlist, fault_list, stil, out, faults, plants, write_plants;
    int threads = 1;
    int epoch = 2000;
    Start start = Start::Background;
    int sample = 0;
    uint64_t seed = 1;
};

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

std::string fixed(double value, int digits) {
    char text[64];
    std::snprintf(text, sizeof text, "%.*f", digits, value);
    return text;
}

std::string pad(const std::string &text, size_t width, bool right = false) {
    if (text.size() >= width) return text;
    std::string fill(width - text.size(), ' ');
    return right ? fill + text : text + fill;
}

std::string json_string(const std::string &text) {
    std::string out = "\"";
    for (char c : text) {
        if (c == '"' || c == '\\') out += '\\';
        out += c;
    }
    return out + "\"";
}

struct GoodRun {
    double seconds = 0;
    uint64_t strobes = 0;
    uint64_t unknown_strobes = 0;
    std::vector<char> unknown;                     // per period and signal, unknown from an unknown start
    uint64_t evaluations = 0;
};

// The good machine against every L/H strobe of the file
GoodRun run_good(const Model &model, const FunctionalTest &test, Start start) {
    GoodRun good;
    auto begin = std::chrono::steady_clock::now();
    Machine machine(model, start);
    machine.set_faults({});
    machine.active = 1;
    machine.live = 1;
    machine.initialize();
    std::vector<LaneResult> results(64);
    std::vector<std::string> errors;
    good.unknown.assign(test.periods.size() * test.signals.size(), 0);
    machine.run(test, 0, int(test.periods.size()), results, true, &errors, good.unknown_strobes, &good.unknown);
    if (!errors.empty()) {
        std::string text = "the good machine differs from the expected values of " + test.path + " (" +
                           (start == Start::Background ? "background" : "unknown") + " start):";
        for (const std::string &error : errors) text += "\n  " + error;
        fail(text);
    }
    for (size_t p = 0; p < test.periods.size(); p++)
        for (size_t s = 0; s < test.signals.size(); s++) {
            const Signal &signal = test.signals[s];
            if (signal.input) continue;
            for (char e : signal.waves[(unsigned char)test.periods[p][s]])
                if (e == EventLow || e == EventHigh) good.strobes++;
        }
    good.seconds = seconds_since(begin);
    good.evaluations = machine.evaluations;
    return good;
}

struct SimulationRun {
    double seconds = 0;
    uint64_t evaluations = 0;
    int machines_started = 0;
    int lanes_moved = 0;
};

// Faulty machines, 64 faults each, in epochs; lanes of dropped faults are refilled between epochs
SimulationRun simulate(const Model &model, const FunctionalTest &test, Start start, const GoodRun &good,
                       std::vector<Fault *> &faults, int threads, int epoch) {
    SimulationRun run;
    auto begin = std::chrono::steady_clock::now();
    struct Group {
        std::unique_ptr<Machine> machine;
        std::vector<int> lane_fault;               // index into faults, -1 when free
        std::vector<int> lane_forced;              // the fault whose stuck bits the lane still carries
        std::vector<LaneResult> results;
    };
    std::vector<Group> groups;
    for (size_t first = 0; first < faults.size(); first += 64) {
        Group group;
        group.machine = std::make_unique<Machine>(model, start);
        std::vector<const Fault *> list;
        for (size_t i = first; i < std::min(faults.size(), first + 64); i++) {
            list.push_back(faults[i]);
            group.lane_fault.push_back(int(i));
        }
        group.lane_forced = group.lane_fault;
        group.machine->set_faults(list);
        group.results.assign(64, LaneResult());
        groups.push_back(std::move(group));
    }
    run.machines_started = int(groups.size());
    {
        std::atomic<size_t> next{0};
        auto work = [&]() {
            for (size_t g = next++; g < groups.size(); g = next++) groups[g].machine->initialize();
        };
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; t++) pool.emplace_back(work);
        for (auto &thread : pool) thread.join();
    }
    const std::vector<char> *unknown = start == Start::Unknown ? &good.unknown : nullptr;
    int periods = int(test.periods.size());
    for (int first = 0; first < periods && !groups.empty(); first += epoch) {
        int end = std::min(periods, first + epoch);
        std::atomic<size_t> next{0};
        auto work = [&]() {
            for (size_t g = next++; g < groups.size(); g = next++) {
                uint64_t ignored = 0;
                groups[g].machine->run(test, first, end, groups[g].results, false, nullptr, ignored,
                                       const_cast<std::vector<char> *>(unknown));
            }
        };
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; t++) pool.emplace_back(work);
        for (auto &thread : pool) thread.join();

        // Results of the epoch, then free the lanes of detected faults
        for (Group &group : groups) {
            for (size_t lane = 0; lane < group.lane_fault.size(); lane++) {
                int index = group.lane_fault[lane];
                if (index < 0) continue;
                LaneResult &result = group.results[lane];
                Fault &fault = *faults[index];
                if (result.possible) fault.grade = "PF";
                if (result.detected >= 0) {
                    // A clock-network fault leaves registers on a stuck or unknown clock, whose hold the
                    // kit's cell models do not keep when their data change: at most a possible detection
                    bool clock = fault.net >= 0 && model.clock_net[fault.net];
                    fault.grade = clock ? "PF" : "DF";
                    fault.period = clock ? -1 : result.detected;
                    if (clock) fault.clock_capped = true;
                    group.lane_fault[lane] = -1;
                }
                result = LaneResult();
            }
        }
        std::vector<Group> kept;
        for (Group &group : groups)
            if (group.machine->active) kept.push_back(std::move(group));
            else run.evaluations += group.machine->evaluations;
        groups.swap(kept);

        // Refill: move lanes of the emptiest machines into free lanes of the fullest
        size_t total = 0;
        for (const Group &group : groups) total += __builtin_popcountll(group.machine->active);
        if (end < periods && groups.size() >= 2 && total <= 64 * (groups.size() - 1)) {
            std::stable_sort(groups.begin(), groups.end(), [](const Group &a, const Group &b) {
                return __builtin_popcountll(a.machine->active) > __builtin_popcountll(b.machine->active);
            });
            size_t to = 0, from = groups.size() - 1;
            while (to < from) {
                Group &target = groups[to];
                Group &source = groups[from];
                if (!source.machine->active) {
                    from--;
                    continue;
                }
                if (target.machine->active == ~0ull) {
                    to++;
                    continue;
                }
                int lane = __builtin_ctzll(~target.machine->active);
                int source_lane = __builtin_ctzll(source.machine->active);
                if (lane >= int(target.lane_fault.size())) {
                    target.lane_fault.resize(lane + 1, -1);
                    target.lane_forced.resize(lane + 1, -1);
                }
                int old = target.lane_forced[lane];
                int moved = source.lane_fault[source_lane];
                target.machine->replace_fault(lane, old >= 0 ? faults[old] : nullptr, faults[moved]);
                target.machine->copy_lane(lane, *source.machine, source_lane);
                target.machine->active |= 1ull << lane;
                target.machine->live |= 1ull << lane;
                target.lane_fault[lane] = moved;
                target.lane_forced[lane] = moved;
                source.machine->active &= ~(1ull << source_lane);
                source.lane_fault[source_lane] = -1;
                run.lanes_moved++;
            }
            std::vector<Group> packed;
            for (Group &group : groups)
                if (group.machine->active) packed.push_back(std::move(group));
                else run.evaluations += group.machine->evaluations;
            groups.swap(packed);
        }

        // A lane whose fault has gone copies an active lane, so that it adds no events of its own
        for (Group &group : groups) {
            Machine &machine = *group.machine;
            int model_lane = __builtin_ctzll(machine.active);
            int copied = group.lane_fault[model_lane];
            for (size_t lane = 0; lane < group.lane_fault.size(); lane++) {
                if (group.lane_fault[lane] >= 0) continue;
                int forced = group.lane_forced[lane];
                if (forced >= 0 && faults[forced]->grade != "DF" && (machine.live >> lane) & 1) continue;
                machine.replace_fault(int(lane), forced >= 0 ? faults[forced] : nullptr, faults[copied]);
                machine.copy_lane(int(lane), machine, model_lane);
                machine.live |= 1ull << lane;
                group.lane_forced[lane] = copied;
            }
        }
        if (!groups.empty()) {
            size_t left = 0;
            for (const Group &group : groups) left += __builtin_popcountll(group.machine->active);
            std::cerr << "grading: period " << end << ", " << left << " faults left in " << groups.size()
                      << " machines, " << fixed(seconds_since(begin), 1) << " s\n";
        }
    }
    for (Group &group : groups) run.evaluations += group.machine->evaluations;
    for (Fault *fault : faults)
        if (fault->grade.empty()) fault->grade = "UF";
    run.seconds = seconds_since(begin);
    return run;
}

void usage() {
    std::cerr << "usage: grading --liberty LIB --netlist NETLIST --fault-list FAULTS --stil STIL --out DIR\n"
                 "               [--threads N] [--epoch PERIODS] [--start background|unknown]\n"
                 "               [--faults LIST] [--plants LIST] [--sample N --seed S]\n"
                 "       grading --liberty LIB --netlist NETLIST --write-plants LIST\n";
}

Options parse(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string key = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) fail("option " + key + " needs a value");
            return argv[++i];
        };
        if (key == "--liberty") options.liberty = value();
        else if (key == "--netlist") options.netlist = value();
        else if (key == "--fault-list") options.fault_list = value();
        else if (key == "--stil") options.stil = value();
        else if (key == "--out") options.out = value();
        else if (key == "--faults") options.faults = value();
        else if (key == "--plants") options.plants = value();
        else if (key == "--write-plants") options.write_plants = value();
        else if (key == "--threads") options.threads = std::stoi(value());
        else if (key == "--epoch") options.epoch = std::stoi(value());
        else if (key == "--sample") options.sample = std::stoi(value());
        else if (key == "--seed") options.seed = std::stoull(value());
        else if (key == "--start") {
            std::string start = value();
            if (start == "background") options.start = Start::Background;
            else if (start == "unknown") options.start = Start::Unknown;
            else fail("--start must be background or unknown");
        } else {
            usage();
            fail("unknown option " + key);
        }
    }
    if (!options.write_plants.empty()) {
        if (options.liberty.empty() || options.netlist.empty()) fail("--write-plants needs --liberty and --netlist");
        return options;
    }
    if (options.liberty.empty() || options.netlist.empty() || options.fault_list.empty() || options.stil.empty() ||
        options.out.empty()) {
        usage();
        fail("missing option");
    }
    if (options.threads < 1 || options.epoch < 1 || options.sample < 0) fail("bad --threads, --epoch or --sample");
    if (!options.faults.empty() && (options.sample > 0 || !options.plants.empty()))
        fail("--faults grades a list of its own: no --sample or --plants with it");
    return options;
}

// Stuck-at 0 at the cell pins that drive A_MEN, A_WEN and A_REN of every macro, and where a buffer
// drives the pin, at the source of the buffered net too (the port's macro_enable, macro_write and
// macro_read), then at the macro pins
void write_plants(const Model &model, const Options &options) {
    std::ofstream file(options.write_plants);
    if (!file) fail("cannot write " + options.write_plants);
    std::string source = options.netlist.substr(options.netlist.find_last_of('/') + 1);
    file << "# Generated by grading --write-plants from " << source << " (" << model.netlist.top << ").\n"
         << "# Stuck-at 0 at the cells that drive A_MEN, A_WEN and A_REN of every SRAM macro, at the source\n"
         << "# of the net where the driver is a buffer, then at the macro pins themselves: instance pin value\n";
    auto driver_pin = [&](int net) {
        int gate = model.driver_gate[net];
        int flop = model.driver_flop[net];
        if (gate >= 0) {
            const Gate &driver = model.gates[gate];
            const atpg::Instance &instance = model.netlist.instances[driver.instance];
            return instance.name + ' ' + model.library.types[instance.type].pins[driver.output_pin];
        }
        if (flop >= 0) return model.netlist.instances[model.flops[flop].instance].name + " Q";
        return std::string();
    };
    auto buffer_input = [&](int net) {
        int gate = model.driver_gate[net];
        if (gate < 0) return -1;
        const Gate &driver = model.gates[gate];
        std::string type = instance_type(model, driver.instance);
        bool buffer = driver.function >= 0 && driver.inputs.size() == 1 &&
                      (type.rfind("sg13g2_buf_", 0) == 0 || type.rfind("sg13g2_dlygate", 0) == 0);
        return buffer ? driver.inputs[0] : -1;
    };
    for (const Sram &sram : model.srams) {
        file << "# " << sram.name << "\n";
        for (int control : {SramEnable, SramWrite, SramRead}) {
            int net = sram.control_net[control];
            std::string first = driver_pin(net);
            if (first.empty()) fail("no cell drives " + model.netlist.net_names[net] + " at " + sram.name);
            file << first << " 0\n";
            int steps = 0;
            for (int input = buffer_input(net); input >= 0 && steps < 16; input = buffer_input(input), steps++) net = input;
            if (steps > 0) {
                std::string origin = driver_pin(net);
                if (origin.empty()) fail("no cell drives " + model.netlist.net_names[net] + " before " + sram.name);
                file << origin << " 0\n";
            }
        }
        for (const char *pin : {"A_MEN", "A_WEN", "A_REN"}) file << sram.name << ' ' << pin << " 0\n";
    }
}

// Plants from both starts
struct PlantResult {
    Fault background;
    Fault unknown;
};

}  // namespace

int main(int argc, char **argv) {
    try {
        Options options = parse(argc, argv);
        if (!options.write_plants.empty()) {
            write_plants(build_model(options.liberty, options.netlist), options);
            return 0;
        }
        auto begin = std::chrono::steady_clock::now();
        std::map<std::string, double> times;

        auto step = std::chrono::steady_clock::now();
        Model model = build_model(options.liberty, options.netlist);
        FunctionalTest test = read_functional_stil(options.stil, model);
        std::vector<Fault> scan_faults = read_fault_list(options.fault_list, model);
        Constants constants = functional_constants(model, test);
        times["read and model"] = seconds_since(step);
        std::cerr << "grading: " << model.netlist.instances.size() << " instances, " << model.gates.size() << " gates, "
                  << model.flops.size() << " flops, " << model.srams.size() << " SRAM macros, " << test.periods.size()
                  << " periods\n";

        GoodRun good = run_good(model, test, options.start);
        times["good machine"] = good.seconds;
        std::cerr << "grading: good machine matches " << good.strobes - good.unknown_strobes << " strobes in "
                  << fixed(good.seconds, 1) << " s\n";

        // Faults to grade
        std::vector<Fault> listed;
        bool plant_mode = !options.faults.empty();
        if (plant_mode) listed = read_plant_list(options.faults, model, scan_faults);
        std::vector<Fault> &graded_list = plant_mode ? listed : scan_faults;
        static const std::set<std::string> left = {"AU", "AB", "UD", "PT", "BL", "RE"};
        std::vector<Fault *> candidates;
        for (Fault &fault : graded_list)
            if (plant_mode || left.count(fault.scan_class)) candidates.push_back(&fault);
        step = std::chrono::steady_clock::now();
        std::vector<Fault *> simulated;
        for (Fault *fault : candidates) {
            if (no_effect(model, constants, *fault)) fault->grade = "NE";
            else simulated.push_back(fault);
        }
        times["static pass"] = seconds_since(step);
        size_t simulated_before_sample = simulated.size();
        if (options.sample > 0 && size_t(options.sample) < simulated.size()) {
            std::mt19937_64 random(options.seed);
            for (size_t i = 0; i < size_t(options.sample); i++) {
                size_t j = i + size_t(random() % (simulated.size() - i));
                std::swap(simulated[i], simulated[j]);
            }
            for (size_t i = options.sample; i < simulated.size(); i++) simulated[i]->grade = "";
            simulated.resize(options.sample);
            std::sort(simulated.begin(), simulated.end());
        }
        std::cerr << "grading: " << candidates.size() << " faults taken, " << candidates.size() - simulated_before_sample
                  << " without effect at the functional constants, " << simulated.size() << " simulated\n";
        SimulationRun run = simulate(model, test, options.start, good, simulated, options.threads, options.epoch);
        times["faulty machines"] = run.seconds;
        double rate = run.seconds > 0 ? simulated.size() / run.seconds : 0;

        // Plants from both starts
        std::vector<PlantResult> plants;
        double plant_seconds = 0;
        if (!options.plants.empty()) {
            step = std::chrono::steady_clock::now();
            std::vector<Fault> from_background = read_plant_list(options.plants, model, scan_faults);
            std::vector<Fault> from_unknown = from_background;
            GoodRun good_unknown = run_good(model, test, Start::Unknown);
            for (int pass = 0; pass < 2; pass++) {
                std::vector<Fault> &list = pass == 0 ? from_background : from_unknown;
                std::vector<Fault *> pointers;
                for (Fault &fault : list) {
                    if (no_effect(model, constants, fault)) fault.grade = "NE";
                    else pointers.push_back(&fault);
                }
                simulate(model, test, pass == 0 ? Start::Background : Start::Unknown, pass == 0 ? good : good_unknown,
                         pointers, options.threads, options.epoch);
            }
            for (size_t i = 0; i < from_background.size(); i++) plants.push_back({from_background[i], from_unknown[i]});
            plant_seconds = seconds_since(step);
            times["plants, both starts"] = plant_seconds;
        }
        double total_seconds = seconds_since(begin);

        // Graded list
        std::string out = options.out;
        std::filesystem::create_directories(out);
        {
            std::ofstream graded(out + "/graded.txt");
            if (!graded) fail("cannot write " + out + "/graded.txt");
            graded << "# " << model.netlist.top << " functional test grading: class instance pin value period unit members\n";
            for (const Fault &fault : graded_list) {
                if (fault.grade.empty()) continue;
                graded << fault.grade << ' ' << fault.instance_name << ' ' << fault.pin_name << ' ' << fault.value << ' '
                       << (fault.grade == "DF" ? std::to_string(fault.period) : "-") << ' ' << fault.unit << ' '
                       << fault.members << '\n';
            }
        }

        // Counts
        const std::vector<std::string> grades = {"NE", "DF", "PF", "UF"};
        const std::vector<std::string> scan_classes = {"AU", "AB", "UD", "PT", "BL", "RE"};
        std::map<std::string, std::map<std::string, std::pair<long, long>>> by_class;   // scan class -> grade
        std::map<std::string, std::pair<long, long>> grade_total;
        for (const Fault &fault : graded_list) {
            if (fault.grade.empty()) continue;
            auto &cell = by_class[fault.scan_class][fault.grade];
            cell.first++;
            cell.second += fault.members;
            grade_total[fault.grade].first++;
            grade_total[fault.grade].second += fault.members;
        }

        // Coverage, scan alone and whole
        struct Tally {
            long all = 0, detected_scan = 0, excluded_scan = 0, detected_whole = 0, excluded_whole = 0;
        };
        auto add = [](Tally &t, const Fault &fault, long weight) {
            const std::string &c = fault.scan_class;
            bool scan = c == "DS" || c == "DC";
            bool functional = fault.grade == "DF";
            t.all += weight;
            if (scan) t.detected_scan += weight;
            if (c == "TI" || c == "UU" || c == "BL" || c == "RE") t.excluded_scan += weight;
            if (scan || functional) t.detected_whole += weight;
            if (c == "TI" || c == "UU" || ((c == "BL" || c == "RE") && !functional)) t.excluded_whole += weight;
        };
        Tally collapsed, uncollapsed;
        std::map<std::string, std::pair<Tally, Tally>> units;
        std::map<std::string, std::pair<long, long>> whole_classes, scan_class_counts;
        bool full = !plant_mode && options.sample == 0;
        for (const Fault &fault : scan_faults) {
            add(collapsed, fault, 1);
            add(uncollapsed, fault, fault.members);
            add(units[fault.unit].first, fault, 1);
            add(units[fault.unit].second, fault, fault.members);
            std::string whole = fault.scan_class;
            if (!fault.grade.empty() && (fault.grade == "DF" || (whole != "BL" && whole != "RE"))) whole = fault.grade;
            whole_classes[whole].first++;
            whole_classes[whole].second += fault.members;
            scan_class_counts[fault.scan_class].first++;
            scan_class_counts[fault.scan_class].second += fault.members;
        }
        auto coverage = [](long detected, long all, long excluded) {
            return all - excluded > 0 ? 100.0 * detected / double(all - excluded) : 0.0;
        };
        double scan_test_c = coverage(collapsed.detected_scan, collapsed.all, collapsed.excluded_scan);
        double scan_test_u = coverage(uncollapsed.detected_scan, uncollapsed.all, uncollapsed.excluded_scan);
        double whole_test_c = coverage(collapsed.detected_whole, collapsed.all, collapsed.excluded_whole);
        double whole_test_u = coverage(uncollapsed.detected_whole, uncollapsed.all, uncollapsed.excluded_whole);
        double scan_fault_c = coverage(collapsed.detected_scan, collapsed.all, 0);
        double scan_fault_u = coverage(uncollapsed.detected_scan, uncollapsed.all, 0);
        double whole_fault_c = coverage(collapsed.detected_whole, collapsed.all, 0);
        double whole_fault_u = coverage(uncollapsed.detected_whole, uncollapsed.all, 0);

        // SRAM-input faults of the scan list, before and after
        std::map<std::string, std::pair<long, long>> sram_inputs;   // macro pin -> (before, after), uncollapsed
        std::map<const Fault *, std::vector<std::string>> reach;
        long au_elsewhere[2] = {0, 0};
        for (const Fault &fault : scan_faults) {
            if (fault.scan_class != "AU") continue;
            std::vector<std::string> pins = sram_pins_reached(model, fault);
            reach[&fault] = pins;
            if (pins.empty()) {
                au_elsewhere[0] += fault.members;
                if (fault.grade != "DF") au_elsewhere[1] += fault.members;
            }
            for (const std::string &pin : pins) {
                sram_inputs[pin].first += fault.members;
                if (fault.grade != "DF") sram_inputs[pin].second += fault.members;
            }
        }

        // Largest groups still untested
        std::map<std::string, long> untested;
        for (const Fault &fault : scan_faults) {
            const std::string &c = fault.scan_class;
            if (c == "DS" || c == "DC" || fault.grade == "DF") continue;
            std::string whole = fault.grade.empty() || c == "BL" || c == "RE" ? c : fault.grade;
            std::string cause;
            if (whole == "TI") cause = "held at the stuck value by a tie cell or a test-mode constant";
            else if (whole == "UU") cause = "drives nothing that is observed or stored";
            else if (whole == "BL" || whole == "RE") cause = "blocked or redundant in the scan analysis, not seen by the functional test";
            else if (whole == "NE") cause = "no effect with test_mode = 0 and scan_en = 0";
            else if (whole == "PF" && fault.clock_capped)
                cause = "a clock-network fault with a definite mismatch, counted as PF (see the grading table)";
            else if (whole == "PF") cause = "the functional test shows only unknown values at the outputs";
            else if (whole == "UF" || whole == "AU" || whole == "AB" || whole == "UD" || whole == "PT") {
                std::vector<std::string> pins = reach.count(&fault) ? reach[&fault] : sram_pins_reached(model, fault);
                bool bist = !pins.empty(), functional = false;
                for (const std::string &pin : pins) {
                    if (pin.find(" A_BIST_") == std::string::npos) bist = false;
                    if (pin.find(" A_BIST_") == std::string::npos) functional = true;
                }
                if (whole != "UF") cause = "not graded in this run";
                else if (bist) cause = "reaches only the SRAMs' memory-test port, which the functional test leaves idle";
                else if (functional) cause = "reaches SRAM inputs, and the functional test does not bring the difference out";
                else cause = "not activated or not propagated to an output by the functional test";
            }
            std::string key = pad(whole, 3) + " " + fault.unit + " " + instance_type(model, fault.instance) + "/" +
                              fault.pin_name + ": " + cause;
            untested[key] += fault.members;
        }
        std::vector<std::pair<long, std::string>> largest;
        for (const auto &entry : untested) largest.push_back({entry.second, entry.first});
        std::stable_sort(largest.begin(), largest.end(),
                         [](const auto &a, const auto &b) { return a.first > b.first; });
        if (largest.size() > 15) largest.resize(15);

        // Report
        std::ostringstream report;
        double test_ms = test.periods.size() * 40e-6;
        report << "Functional test grading of " << model.netlist.top << "\n\n";
        report << "Netlist " << options.netlist << ": " << model.netlist.instances.size() << " instances, "
               << model.gates.size() << " combinational cells and pads, " << model.flops.size() << " flops, "
               << model.latches << " clock gates, " << model.srams.size() << " SRAM macros.\n";
        report << "Functional test " << options.stil << ": " << test.periods.size() << " periods of 40 ns ("
               << fixed(test_ms, 3) << " ms at 25 MHz), strobe at " << fixed(test.strobe_time / 1000.0, 1) << " ns, "
               << good.strobes << " L/H strobes.\n";
        report << "Scan fault list " << options.fault_list << ".\n";
        report << "SRAM contents at the start: "
               << (options.start == Start::Background ? "the memory test's final background (even bits 0, odd bits 1)"
                                                      : "unknown")
               << ".\n";
        {
            std::vector<int> per_sram(model.srams.size(), 0);
            for (const auto &reg : model.read_registers) per_sram[reg.sram]++;
            report << "Read registers (each wrapper's u_port.read_data[i] beside its u_sram): "
                   << model.read_registers.size() << " (";
            for (size_t s = 0; s < model.srams.size(); s++)
                report << (s ? ", " : "") << model.srams[s].name << " " << per_sram[s] << " of " << model.srams[s].bits;
            report << ")";
            if (options.start == Start::Background) report << ", each holding its background bit, the word that the memory test read last";
            else report << ", unknown";
            report << ".\n\n";
        }
        report << "Good machine\n";
        report << "  every L/H strobe matched the file: " << good.strobes - good.unknown_strobes << " of " << good.strobes;
        if (good.unknown_strobes) report << " (" << good.unknown_strobes << " unknown from the unknown start, not used)";
        report << "\n  simulation time " << fixed(good.seconds, 1) << " s, " << good.evaluations << " cell evaluations\n\n";

        if (!full)
            report << (plant_mode ? "Listed faults only (" + options.faults + "), whatever their scan class.\n\n"
                                  : "Seeded sample of " + std::to_string(simulated.size()) + " of the " +
                                        std::to_string(simulated_before_sample) + " faults to simulate (seed " +
                                        std::to_string(options.seed) + "); the coverage figures below count the rest as not detected.\n\n");

        report << "Grading by scan class (collapsed / uncollapsed)\n";
        report << "  " << pad("class", 8);
        for (const std::string &g : grades) report << pad(g, 16, true);
        report << "\n";
        std::vector<std::string> rows = plant_mode ? std::vector<std::string>{} : scan_classes;
        for (const auto &entry : by_class)
            if (std::find(rows.begin(), rows.end(), entry.first) == rows.end()) rows.push_back(entry.first);
        for (const std::string &c : rows) {
            report << "  " << pad(c, 8);
            for (const std::string &g : grades) {
                auto cell = by_class[c][g];
                report << pad(std::to_string(cell.first) + " / " + std::to_string(cell.second), 16, true);
            }
            report << "\n";
        }
        report << "  " << pad("total", 8);
        for (const std::string &g : grades)
            report << pad(std::to_string(grade_total[g].first) + " / " + std::to_string(grade_total[g].second), 16, true);
        report << "\n";
        report << "NE: no effect at the functional constants (test_mode = 0, scan_en = 0, tie cells), not simulated.\n"
                  "DF: a definite mismatch at a strobed output; PF: only unknown values against known ones; UF: neither.\n";
        {
            int capped = 0, capped_members = 0;
            for (const Fault *fault : simulated)
                if (fault->clock_capped) {
                    capped++;
                    capped_members += fault->members;
                }
            report << "Clock-network faults with a definite mismatch, counted as PF: " << capped << " / " << capped_members
                   << ". They leave registers on a stuck or unknown clock, which the grading holds and the kit's\n"
                      "cell models set unknown when the data change, so only the kit's models could confirm them.\n\n";
        }

        report << "Run time\n";
        for (const auto &entry : times) report << "  " << pad(entry.first, 28) << pad(fixed(entry.second, 1) + " s", 10, true) << "\n";
        report << "  " << pad("total", 28) << pad(fixed(total_seconds, 1) + " s", 10, true) << "\n";
        report << "  " << simulated.size() << " faults simulated in " << fixed(run.seconds, 1) << " s on "
               << options.threads << " threads: " << fixed(rate, 1) << " faults per second, " << run.machines_started
               << " machines of 64 faults, " << run.lanes_moved << " faults moved between machines, epoch "
               << options.epoch << " periods\n";
        if (options.sample > 0)
            report << "  sizing: all " << simulated_before_sample << " faults at this rate would take about "
                   << fixed(simulated_before_sample / std::max(rate, 1e-9) + good.seconds, 0)
                   << " s with the good machine (dropping makes the full run faster per fault than a sample)\n";
        report << "\n";

        if (!plant_mode) {
            report << "Classes for the whole production test   collapsed   uncollapsed\n";
            for (const char *c : {"DS", "DC", "DF", "PF", "UF", "NE", "TI", "UU", "BL", "RE", "AU", "AB", "UD", "PT"}) {
                if (!whole_classes.count(c)) continue;
                report << "  " << pad(c, 36) << pad(std::to_string(whole_classes[c].first), 11, true)
                       << pad(std::to_string(whole_classes[c].second), 14, true) << "\n";
            }
            report << "  " << pad("total", 36) << pad(std::to_string(collapsed.all), 11, true)
                   << pad(std::to_string(uncollapsed.all), 14, true) << "\n";
            report << "BL and RE faults that the functional test detects count as DF; the others stay BL or RE.\n\n";

            report << "Coverage                      collapsed   uncollapsed\n";
            report << "  scan test, test coverage   " << pad(fixed(scan_test_c, 2) + "%", 11, true)
                   << pad(fixed(scan_test_u, 2) + "%", 14, true) << "\n";
            report << "  scan test, fault coverage  " << pad(fixed(scan_fault_c, 2) + "%", 11, true)
                   << pad(fixed(scan_fault_u, 2) + "%", 14, true) << "\n";
            report << "  whole test, test coverage  " << pad(fixed(whole_test_c, 2) + "%", 11, true)
                   << pad(fixed(whole_test_u, 2) + "%", 14, true) << "\n";
            report << "  whole test, fault coverage " << pad(fixed(whole_fault_c, 2) + "%", 11, true)
                   << pad(fixed(whole_fault_u, 2) + "%", 14, true) << "\n";
            report << "Scan: (DS + DC) / (all - TI - UU - BL - RE). Whole: (DS + DC + DF) / (all - TI - UU - BL' - RE'),\n"
                      "where BL' and RE' are the BL and RE faults that the functional test does not detect.\n"
                      "Goal 97% test coverage of collapsed faults for the whole test: "
                   << (whole_test_c >= 97.0 ? "met" : "not met") << ".\n\n";

            report << "Coverage by unit (collapsed faults)\n";
            report << "  " << pad("unit", 34) << pad("faults", 8, true) << pad("DS+DC", 8, true) << pad("DF", 7, true)
                   << pad("scan %", 9, true) << pad("whole %", 9, true) << "\n";
            for (const auto &entry : units) {
                const Tally &t = entry.second.first;
                report << "  " << pad(entry.first, 34) << pad(std::to_string(t.all), 8, true)
                       << pad(std::to_string(t.detected_scan), 8, true)
                       << pad(std::to_string(t.detected_whole - t.detected_scan), 7, true)
                       << pad(fixed(coverage(t.detected_scan, t.all, t.excluded_scan), 2), 9, true)
                       << pad(fixed(coverage(t.detected_whole, t.all, t.excluded_whole), 2), 9, true) << "\n";
            }
            report << "\n";

            report << "AU faults of the scan list at SRAM pins, before and after the functional test\n"
                      "(uncollapsed faults that reach an input pin through logic, or that read A_DOUT;\n"
                      "a fault is counted at every pin it reaches)\n";
            report << "  " << pad("macro and pin", 60) << pad("before", 8, true) << pad("after", 8, true) << "\n";
            for (const auto &entry : sram_inputs)
                report << "  " << pad(entry.first, 60) << pad(std::to_string(entry.second.first), 8, true)
                       << pad(std::to_string(entry.second.second), 8, true) << "\n";
            report << "AU faults that reach no SRAM pin: " << au_elsewhere[0] << " before, " << au_elsewhere[1]
                   << " after (uncollapsed).\n\n";

            report << "Largest groups still untested by the whole test (uncollapsed), with the likely cause\n";
            for (const auto &entry : largest) report << "  " << pad(std::to_string(entry.first), 6, true) << "  " << entry.second << "\n";
            report << "\n";
        } else {
            report << "Listed faults\n";
            for (const Fault &fault : listed)
                report << "  " << pad(fault.grade, 3) << " " << fault.instance_name << " " << fault.pin_name << " "
                       << fault.value << " " << (fault.grade == "DF" ? "period " + std::to_string(fault.period) : "") << "\n";
            report << "\n";
        }

        if (!plants.empty()) {
            report << "SRAM enable plants (stuck-at 0 at the cells driving A_MEN, A_WEN and A_REN, at the source of a\n"
                      "buffered net, and at the macro pins)\n";
            report << "  " << pad("instance pin value", 72) << pad("background", 18, true) << pad("unknown start", 16, true) << "\n";
            int expected[2] = {0, 0}, count[2] = {0, 0}, shared = 0;
            for (const PlantResult &plant : plants) {
                const Fault &b = plant.background;
                const Fault &u = plant.unknown;
                bool logic = b.output && b.net >= 0 && !model.gate_readers[b.net].empty();
                std::string left_text = b.grade + (b.grade == "DF" ? " period " + std::to_string(b.period) : "");
                std::string right_text = u.grade + (u.grade == "DF" ? " period " + std::to_string(u.period) : "");
                report << "  " << pad(b.instance_name + " " + b.pin_name + " " + std::to_string(b.value) + (logic ? " *" : ""), 72)
                       << pad(left_text, 18, true) << pad(right_text, 16, true) << "\n";
                int at_macro = model.instance_sram[b.instance] >= 0 ? 1 : 0;
                count[at_macro]++;
                if (b.grade == "DF" && u.grade == "PF") expected[at_macro]++;
                if (logic) shared++;
            }
            report << "  DF from the background and PF from the unknown start: " << expected[0] << " of " << count[0]
                   << " plants at driving cells, " << expected[1] << " of " << count[1] << " at macro pins.\n";
            if (shared)
                report << "  * The net also drives port logic besides the macro pin (" << shared << " plants). Where that\n"
                          "    logic is the port's read_q register, read_data loads no word after the fault and keeps the\n"
                          "    background word of the memory test's last read, or from an unknown start an unknown one.\n";
            report << "\n";
        }

        {
            std::ofstream file(out + "/report.txt");
            if (!file) fail("cannot write " + out + "/report.txt");
            file << report.str();
        }

        // Summary
        std::ostringstream json;
        auto pair_json = [](const std::pair<long, long> &p) {
            return "{\"collapsed\": " + std::to_string(p.first) + ", \"uncollapsed\": " + std::to_string(p.second) + "}";
        };
        json << "{\n";
        json << "  \"top\": " << json_string(model.netlist.top) << ",\n";
        json << "  \"stil\": " << json_string(options.stil) << ",\n";
        json << "  \"periods\": " << test.periods.size() << ",\n";
        json << "  \"test_time_ms\": " << fixed(test_ms, 4) << ",\n";
        json << "  \"strobes\": " << good.strobes << ",\n";
        json << "  \"start\": \"" << (options.start == Start::Background ? "background" : "unknown") << "\",\n";
        json << "  \"mode\": \"" << (plant_mode ? "listed" : options.sample > 0 ? "sample" : "full") << "\",\n";
        json << "  \"faults_taken\": " << candidates.size() << ",\n";
        json << "  \"faults_simulated\": " << simulated.size() << ",\n";
        json << "  \"grades\": {";
        for (size_t i = 0; i < grades.size(); i++)
            json << (i ? ", " : "") << "\"" << grades[i] << "\": " << pair_json(grade_total[grades[i]]);
        json << "},\n";
        json << "  \"grades_by_scan_class\": {";
        bool first_entry = true;
        for (const auto &entry : by_class) {
            json << (first_entry ? "" : ", ") << "\"" << entry.first << "\": {";
            for (size_t i = 0; i < grades.size(); i++)
                json << (i ? ", " : "") << "\"" << grades[i] << "\": " << pair_json(by_class[entry.first][grades[i]]);
            json << "}";
            first_entry = false;
        }
        json << "},\n";
        if (!plant_mode) {
            json << "  \"whole_classes\": {";
            first_entry = true;
            for (const auto &entry : whole_classes) {
                json << (first_entry ? "" : ", ") << "\"" << entry.first << "\": " << pair_json(entry.second);
                first_entry = false;
            }
            json << "},\n";
            json << "  \"scan_test_coverage_collapsed\": " << fixed(scan_test_c, 4) << ",\n";
            json << "  \"scan_test_coverage_uncollapsed\": " << fixed(scan_test_u, 4) << ",\n";
            json << "  \"scan_fault_coverage_collapsed\": " << fixed(scan_fault_c, 4) << ",\n";
            json << "  \"scan_fault_coverage_uncollapsed\": " << fixed(scan_fault_u, 4) << ",\n";
            json << "  \"whole_test_coverage_collapsed\": " << fixed(whole_test_c, 4) << ",\n";
            json << "  \"whole_test_coverage_uncollapsed\": " << fixed(whole_test_u, 4) << ",\n";
            json << "  \"whole_fault_coverage_collapsed\": " << fixed(whole_fault_c, 4) << ",\n";
            json << "  \"whole_fault_coverage_uncollapsed\": " << fixed(whole_fault_u, 4) << ",\n";
            json << "  \"units\": {";
            first_entry = true;
            for (const auto &entry : units) {
                const Tally &t = entry.second.first;
                const Tally &u = entry.second.second;
                json << (first_entry ? "\n" : ",\n") << "    " << json_string(entry.first) << ": {\"faults\": " << t.all
                     << ", \"scan_detected\": " << t.detected_scan << ", \"whole_detected\": " << t.detected_whole
                     << ", \"scan_test_coverage\": " << fixed(coverage(t.detected_scan, t.all, t.excluded_scan), 4)
                     << ", \"whole_test_coverage\": " << fixed(coverage(t.detected_whole, t.all, t.excluded_whole), 4)
                     << ", \"scan_test_coverage_uncollapsed\": " << fixed(coverage(u.detected_scan, u.all, u.excluded_scan), 4)
                     << ", \"whole_test_coverage_uncollapsed\": " << fixed(coverage(u.detected_whole, u.all, u.excluded_whole), 4)
                     << "}";
                first_entry = false;
            }
            json << "\n  },\n";
            json << "  \"sram_input_faults\": {";
            first_entry = true;
            for (const auto &entry : sram_inputs) {
                json << (first_entry ? "\n" : ",\n") << "    " << json_string(entry.first) << ": {\"before\": "
                     << entry.second.first << ", \"after\": " << entry.second.second << "}";
                first_entry = false;
            }
            json << "\n  },\n";
            json << "  \"au_faults_at_no_sram_pin\": {\"before\": " << au_elsewhere[0] << ", \"after\": " << au_elsewhere[1]
                 << "},\n";
        }
        if (!plants.empty()) {
            json << "  \"plants\": [";
            for (size_t i = 0; i < plants.size(); i++) {
                const Fault &b = plants[i].background;
                const Fault &u = plants[i].unknown;
                json << (i ? ",\n" : "\n") << "    {\"instance\": " << json_string(b.instance_name) << ", \"pin\": \""
                     << b.pin_name << "\", \"value\": " << b.value << ", \"background\": \"" << b.grade
                     << "\", \"background_period\": " << b.period << ", \"unknown\": \"" << u.grade
                     << "\", \"unknown_period\": " << u.period << "}";
            }
            json << "\n  ],\n";
        }
        json << "  \"threads\": " << options.threads << ",\n";
        json << "  \"epoch_periods\": " << options.epoch << ",\n";
        json << "  \"faults_per_second\": " << fixed(rate, 2) << ",\n";
        json << "  \"run_time_seconds\": {";
        first_entry = true;
        for (const auto &entry : times) {
            json << (first_entry ? "" : ", ") << json_string(entry.first) << ": " << fixed(entry.second, 2);
            first_entry = false;
        }
        json << ", \"total\": " << fixed(total_seconds, 2) << "}\n";
        json << "}\n";
        {
            std::ofstream file(out + "/summary.json");
            if (!file) fail("cannot write " + out + "/summary.json");
            file << json.str();
        }
        std::cerr << "grading: NE " << grade_total["NE"].first << ", DF " << grade_total["DF"].first << ", PF "
                  << grade_total["PF"].first << ", UF " << grade_total["UF"].first << "; whole test coverage "
                  << fixed(whole_test_c, 2) << "% collapsed; " << fixed(total_seconds, 1) << " s\n";
        return 0;
    } catch (const std::exception &error) {
        std::cerr << "grading: error: " << error.what() << "\n";
        return 1;
    }
}
