// Deterministic test search (PODEM) on a two-frame model of one capture
#include "circuit.h"

#include <algorithm>
#include <climits>
#include <deque>

namespace atpg {

namespace {

enum class NodeKind : uint8_t { Free, Load, Sram, Constant, Unknown, Logic };

struct Node {
    NodeKind kind = NodeKind::Unknown;
    int function = -1;
    int index = -1;                    // free input, flop or constant value
    int level = 0;
    std::vector<int> inputs;
    std::vector<int> fanout;
};

constexpr int X = 2;
constexpr int infinite_cost = 1 << 28;

}  // namespace

struct SearchModel {
    const Circuit &circuit;
    std::vector<Function> functions;
    std::vector<Node> nodes;
    std::vector<int> order;            // nodes by level
    std::vector<int> frame1_of_net;
    std::vector<int> capture_of_flop;
    std::vector<int> observe;
    std::vector<uint8_t> is_observe;
    std::vector<int> cost0, cost1, distance;
    std::vector<uint8_t> controllable[2];   // SRAM outputs unknown or free
    std::vector<uint8_t> baseline[2];        // good values with every input unknown

    explicit SearchModel(const Circuit &c) : circuit(c) {}
};

namespace {

int add_node(SearchModel &model, NodeKind kind, int function, int index, std::vector<int> inputs) {
    Node node;
    node.kind = kind;
    node.function = function;
    node.index = index;
    node.inputs = std::move(inputs);
    model.nodes.push_back(node);
    return int(model.nodes.size()) - 1;
}

int eval_node(const SearchModel &model, const Node &node, const int *values) {
    return model.functions[node.function].eval_scalar(values);
}

}  // namespace

SearchModel *new_search_model(const Circuit &circuit) {
    SearchModel *pointer = new SearchModel(circuit);
    SearchModel &model = *pointer;
    model.functions = circuit.functions;
    int clock_gate_function = int(model.functions.size());
    model.functions.push_back(function_from_expression("CLK&(GATE|SCE)", {"CLK", "GATE", "SCE"}));
    int rising_capture = int(model.functions.size());
    model.functions.push_back(function_from_expression("(CLK1&!CLK0)&((SCE&SCD)|(!SCE&D)) | !(CLK1&!CLK0)&Q",
                                                       {"CLK0", "CLK1", "SCE", "D", "SCD", "Q"}));
    int falling_capture = int(model.functions.size());
    model.functions.push_back(function_from_expression("(!CLK1&CLK0)&((SCE&SCD)|(!SCE&D)) | !(!CLK1&CLK0)&Q",
                                                       {"CLK0", "CLK1", "SCE", "D", "SCD", "Q"}));

    const Netlist &nl = circuit.netlist;
    int nets = int(nl.net_names.size());
    std::map<std::string, int> capture_constants = {{"clk", 0}, {"rst_n", 1}, {"scan_en", 0}, {"test_mode", 1}, {"adc_clk", 0}, {"spi_sclk", 0}};
    std::vector<int> free_index(nets, -1);
    for (size_t i = 0; i < circuit.free_inputs.size(); i++) free_index[nl.ports[circuit.free_inputs[i]].net] = int(i);
    std::vector<int> port_constant(nets, -1);
    for (int p : circuit.input_ports) {
        auto found = capture_constants.find(nl.ports[p].name);
        if (found != capture_constants.end()) port_constant[nl.ports[p].net] = found->second;
    }

    // Frame before the clock: one node per net
    for (int n = 0; n < nets; n++) {
        switch (circuit.source[n]) {
        case Source::Input:
            if (free_index[n] >= 0) add_node(model, NodeKind::Free, -1, free_index[n], {});
            else if (port_constant[n] >= 0) add_node(model, NodeKind::Constant, -1, port_constant[n], {});
            else add_node(model, NodeKind::Unknown, -1, -1, {});
            break;
        case Source::Constant0: add_node(model, NodeKind::Constant, -1, 0, {}); break;
        case Source::Constant1: add_node(model, NodeKind::Constant, -1, 1, {}); break;
        case Source::FlopOutput: {
            int f = circuit.net_flop[n];
            if (circuit.flops[f].chain >= 0) {
                add_node(model, NodeKind::Load, -1, f, {});
            } else {
                Value v = circuit.constant[n];
                if (v == value_const(0) || v == value_const(1)) add_node(model, NodeKind::Constant, -1, v == value_const(1), {});
                else add_node(model, NodeKind::Unknown, -1, -1, {});
            }
            break;
        }
        case Source::SramOutput: add_node(model, NodeKind::Sram, -1, -1, {}); break;
        case Source::Undriven: add_node(model, NodeKind::Unknown, -1, -1, {}); break;
        case Source::Gate: {
            const Gate &gate = circuit.gates[circuit.driver[n]];
            int function = gate.kind == GateKind::ClockGate ? clock_gate_function : gate.function;
            add_node(model, NodeKind::Logic, function, -1, gate.inputs);
            break;
        }
        }
    }

    // Frame after the rising edge: the clock network and the cones of the falling-edge flops
    model.frame1_of_net.assign(nets, -1);
    model.capture_of_flop.assign(circuit.flops.size(), -1);
    int clock_one = add_node(model, NodeKind::Constant, -1, 1, {});
    for (size_t g = 0; g < circuit.gates.size(); g++)
        if (circuit.frame1_gate[g]) model.frame1_of_net[circuit.gates[g].output] = add_node(model, NodeKind::Logic, -1, -1, {});
    for (size_t f = 0; f < circuit.flops.size(); f++)
        if (circuit.flops[f].chain >= 0) model.capture_of_flop[f] = add_node(model, NodeKind::Logic, -1, -1, {});
    for (size_t g = 0; g < circuit.gates.size(); g++) {
        if (!circuit.frame1_gate[g]) continue;
        const Gate &gate = circuit.gates[g];
        bool clock_part = circuit.clock_net_flag[gate.output];
        Node &node = model.nodes[model.frame1_of_net[gate.output]];
        node.function = gate.kind == GateKind::ClockGate ? clock_gate_function : gate.function;
        for (size_t k = 0; k < gate.inputs.size(); k++) {
            int in = gate.inputs[k];
            int mapped = in;
            if (in == circuit.clock_net) mapped = clock_one;
            else if (gate.kind == GateKind::ClockGate && k > 0) mapped = in;
            else if (model.frame1_of_net[in] >= 0) mapped = model.frame1_of_net[in];
            else if (!clock_part && circuit.net_flop[in] >= 0 && !circuit.flops[circuit.net_flop[in]].falling &&
                     model.capture_of_flop[circuit.net_flop[in]] >= 0)
                mapped = model.capture_of_flop[circuit.net_flop[in]];
            node.inputs.push_back(mapped);
        }
    }
    auto frame1 = [&](int net) {
        if (net == circuit.clock_net) return clock_one;
        if (model.frame1_of_net[net] >= 0) return model.frame1_of_net[net];
        int flop = circuit.net_flop[net];
        if (flop >= 0 && !circuit.flops[flop].falling && model.capture_of_flop[flop] >= 0) return model.capture_of_flop[flop];
        return net;
    };
    for (size_t f = 0; f < circuit.flops.size(); f++) {
        const Flop &flop = circuit.flops[f];
        if (flop.chain < 0) continue;
        Node &node = model.nodes[model.capture_of_flop[f]];
        node.function = flop.falling ? falling_capture : rising_capture;
        auto data = [&](int pin) { return flop.falling ? frame1(flop.net[pin]) : flop.net[pin]; };
        node.inputs = {flop.net[PinClock], frame1(flop.net[PinClock]), data(PinScanEnable), data(PinData), data(PinScanData),
                       flop.net[PinOutput] >= 0 ? flop.net[PinOutput] : clock_one};
    }

    // Observe points
    model.is_observe.assign(model.nodes.size(), 0);
    for (int p : circuit.output_ports) model.observe.push_back(nl.ports[p].net);
    for (size_t f = 0; f < circuit.flops.size(); f++)
        if (model.capture_of_flop[f] >= 0) model.observe.push_back(model.capture_of_flop[f]);
    for (int n : model.observe) model.is_observe[n] = 1;

    // Levels
    int count = int(model.nodes.size());
    std::vector<int> pending(count, 0);
    for (int n = 0; n < count; n++)
        for (int in : model.nodes[n].inputs) {
            model.nodes[in].fanout.push_back(n);
            pending[n]++;
        }
    std::deque<int> ready;
    for (int n = 0; n < count; n++)
        if (!pending[n]) ready.push_back(n);
    while (!ready.empty()) {
        int n = ready.front();
        ready.pop_front();
        model.order.push_back(n);
        for (int next : model.nodes[n].fanout) {
            model.nodes[next].level = std::max(model.nodes[next].level, model.nodes[n].level + 1);
            if (--pending[next] == 0) ready.push_back(next);
        }
    }
    if (int(model.order.size()) != count) fail("the search model has a loop through the clock network");
    std::stable_sort(model.order.begin(), model.order.end(), [&](int a, int b) { return model.nodes[a].level < model.nodes[b].level; });

    // Controllability costs, reachability of free inputs and distance to an observe point
    model.cost0.assign(count, infinite_cost);
    model.cost1.assign(count, infinite_cost);
    for (int mode = 0; mode < 2; mode++) model.controllable[mode].assign(count, 0);
    for (int n : model.order) {
        Node &node = model.nodes[n];
        switch (node.kind) {
        case NodeKind::Free:
        case NodeKind::Load:
            model.cost0[n] = model.cost1[n] = 1;
            model.controllable[0][n] = model.controllable[1][n] = 1;
            break;
        case NodeKind::Sram:
            model.cost0[n] = model.cost1[n] = 20;
            model.controllable[1][n] = 1;
            break;
        case NodeKind::Constant:
            (node.index ? model.cost1[n] : model.cost0[n]) = 0;
            break;
        case NodeKind::Unknown: break;
        case NodeKind::Logic: {
            const Function &function = model.functions[node.function];
            for (int side = 0; side < 2; side++) {
                int best = infinite_cost;
                for (const Cube &cube : side ? function.on_primes : function.off_primes) {
                    long long sum = 1;
                    for (int i = 0; i < function.inputs; i++)
                        if ((cube.care >> i) & 1) sum += ((cube.polarity >> i) & 1) ? model.cost1[node.inputs[i]] : model.cost0[node.inputs[i]];
                    best = int(std::min<long long>(best, sum));
                }
                (side ? model.cost1[n] : model.cost0[n]) = std::min(best, infinite_cost);
            }
            for (int mode = 0; mode < 2; mode++)
                for (int in : node.inputs) model.controllable[mode][n] |= model.controllable[mode][in];
            break;
        }
        }
    }
    model.distance.assign(count, infinite_cost);
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
        int n = *it;
        if (model.is_observe[n]) model.distance[n] = 0;
        for (int next : model.nodes[n].fanout) model.distance[n] = std::min(model.distance[n], model.distance[next] + 1);
    }

    // Good values with every controllable input unknown
    for (int mode = 0; mode < 2; mode++) {
        std::vector<uint8_t> &values = model.baseline[mode];
        values.assign(count, X);
        for (int n : model.order) {
            const Node &node = model.nodes[n];
            if (node.kind == NodeKind::Constant) values[n] = uint8_t(node.index);
            else if (node.kind == NodeKind::Logic) {
                int in[8];
                for (size_t k = 0; k < node.inputs.size(); k++) in[k] = values[node.inputs[k]];
                values[n] = uint8_t(eval_node(model, node, in));
            }
        }
    }
    return pointer;
}

void delete_search_model(SearchModel *model) { delete model; }

namespace {

struct SiteEntry {
    int node;
    int input;                         // -1 for the node output
    int value;
};

struct Search {
    const SearchModel &model;
    bool sram_free;
    std::vector<uint8_t> good, bad;
    std::vector<SiteEntry> sites;
    std::vector<int> stem_value;       // stuck value of a node output, -1 for none
    std::vector<std::vector<std::pair<int, int>>> branch;   // per node: input, value
    std::vector<std::vector<int>> queue;
    std::vector<uint8_t> queued;
    int backtracks = 0;

    Search(const SearchModel &m, bool free) : model(m), sram_free(free) {}

    bool is_input(int n) const {
        NodeKind kind = model.nodes[n].kind;
        return kind == NodeKind::Free || kind == NodeKind::Load || (sram_free && kind == NodeKind::Sram);
    }

    void evaluate(int n) {
        const Node &node = model.nodes[n];
        int g = good[n], b = bad[n];
        if (node.kind == NodeKind::Logic) {
            int in_good[8], in_bad[8];
            for (size_t k = 0; k < node.inputs.size(); k++) {
                in_good[k] = good[node.inputs[k]];
                in_bad[k] = bad[node.inputs[k]];
            }
            for (auto &entry : branch[n]) in_bad[entry.first] = entry.second;
            g = eval_node(model, node, in_good);
            b = eval_node(model, node, in_bad);
        } else {
            b = g;
        }
        if (stem_value[n] >= 0) b = stem_value[n];
        if (g != good[n] || b != bad[n]) {
            good[n] = uint8_t(g);
            bad[n] = uint8_t(b);
            for (int next : node.fanout) schedule(next);
        }
    }
    void schedule(int n) {
        if (queued[n] & 1) return;
        queued[n] |= 1;
        queue[model.nodes[n].level].push_back(n);
    }
    void imply() {
        for (size_t level = 0; level < queue.size(); level++) {
            for (size_t i = 0; i < queue[level].size(); i++) {
                int n = queue[level][i];
                queued[n] &= ~1;
                evaluate(n);
            }
            queue[level].clear();
        }
    }
    void assign(int n, int v) {
        good[n] = uint8_t(v);
        bad[n] = stem_value[n] >= 0 ? uint8_t(stem_value[n]) : uint8_t(v);
        for (int next : model.nodes[n].fanout) schedule(next);
        imply();
    }
    void unassign(int n) {
        good[n] = X;
        bad[n] = stem_value[n] >= 0 ? uint8_t(stem_value[n]) : uint8_t(X);
        for (int next : model.nodes[n].fanout) schedule(next);
        imply();
    }

    bool has_d(int n) const { return good[n] != X && bad[n] != X && good[n] != bad[n]; }
    bool undetermined(int n) const { return good[n] == X || bad[n] == X; }
    int site_signal(const SiteEntry &site) const { return site.input < 0 ? site.node : model.nodes[site.node].inputs[site.input]; }

    bool detected() const {
        for (int n : model.observe)
            if (has_d(n)) return true;
        return false;
    }

    // Gates with an effect at an input and an open output
    std::vector<int> frontier() {
        std::vector<int> result, stack;
        std::vector<int> seen;
        auto visit = [&](int n) {
            if (queued[n] & 2) return;
            queued[n] |= 2;
            seen.push_back(n);
            stack.push_back(n);
        };
        for (const SiteEntry &site : sites) {
            if (site.input >= 0) {
                int n = site.node;
                int in = model.nodes[n].inputs[site.input];
                if (good[in] != X && good[in] != site.value) {
                    if (has_d(n)) visit(n);
                    else if (undetermined(n) && !(queued[n] & 4)) {
                        queued[n] |= 4;
                        seen.push_back(n);
                        result.push_back(n);
                    }
                }
            } else if (has_d(site.node)) {
                visit(site.node);
            }
        }
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            for (int next : model.nodes[n].fanout) {
                if (has_d(next)) visit(next);
                else if (undetermined(next) && !(queued[next] & 4)) {
                    queued[next] |= 4;
                    seen.push_back(next);
                    result.push_back(next);
                }
            }
        }
        for (int n : seen) queued[n] &= 1;
        std::stable_sort(result.begin(), result.end(), [&](int a, int b) { return model.distance[a] < model.distance[b]; });
        return result;
    }

    // Side input and value of gate n that keep a difference possible at its output
    bool propagation_objective(int n, int &objective_node, int &objective_value) {
        const Node &node = model.nodes[n];
        const Function &function = model.functions[node.function];
        int inputs = function.inputs;
        int in_good[8], in_bad[8];
        for (int k = 0; k < inputs; k++) {
            in_good[k] = good[node.inputs[k]];
            in_bad[k] = bad[node.inputs[k]];
        }
        for (auto &entry : branch[n]) in_bad[entry.first] = entry.second;
        auto possible = [&](int fixed_input, int fixed_value) {
            std::vector<int> open;
            for (int k = 0; k < inputs; k++)
                if ((in_good[k] == X || in_bad[k] == X) && k != fixed_input) open.push_back(k);
            for (int m = 0; m < (1 << open.size()); m++) {
                int g[8], b[8];
                for (int k = 0; k < inputs; k++) {
                    g[k] = in_good[k];
                    b[k] = in_bad[k];
                }
                if (fixed_input >= 0) {
                    if (g[fixed_input] == X) g[fixed_input] = fixed_value;
                    if (b[fixed_input] == X) b[fixed_input] = fixed_value;
                }
                for (size_t j = 0; j < open.size(); j++) {
                    int bit = (m >> j) & 1;
                    if (g[open[j]] == X) g[open[j]] = bit;
                    if (b[open[j]] == X) b[open[j]] = bit;
                }
                int good_index = 0, bad_index = 0;
                for (int k = 0; k < inputs; k++) {
                    good_index |= g[k] << k;
                    bad_index |= b[k] << k;
                }
                if (((function.table >> good_index) & 1) != ((function.table >> bad_index) & 1)) return true;
            }
            return false;
        };
        for (int k = 0; k < inputs; k++) {
            int in = node.inputs[k];
            if (good[in] != X || !model.controllable[sram_free][in]) continue;
            for (int v = 0; v < 2; v++)
                if (possible(k, v)) {
                    objective_node = in;
                    objective_value = v;
                    return true;
                }
        }
        return false;
    }

    // From an objective to an unassigned input; -1 when none can be reached
    int backtrace(int n, int v, int &input_value) {
        for (int steps = 0; steps < 100000; steps++) {
            if (is_input(n)) {
                input_value = v;
                return good[n] == X ? n : -1;
            }
            const Node &node = model.nodes[n];
            if (node.kind != NodeKind::Logic) return -1;
            const Function &function = model.functions[node.function];
            int in_good[8];
            for (int k = 0; k < function.inputs; k++) in_good[k] = good[node.inputs[k]];
            int best = -1, best_value = 0;
            bool best_forces = false;
            long long best_cost = 0;
            for (int k = 0; k < function.inputs; k++) {
                int in = node.inputs[k];
                if (in_good[k] != X || !model.controllable[sram_free][in]) continue;
                for (int w = 0; w < 2; w++) {
                    bool consistent = false, forces = true;
                    for (int m = 0; m < (1 << function.inputs); m++) {
                        if (((m >> k) & 1) != w) continue;
                        bool match = true;
                        for (int j = 0; j < function.inputs && match; j++)
                            if (in_good[j] != X && ((m >> j) & 1) != in_good[j]) match = false;
                        if (!match) continue;
                        if (int((function.table >> m) & 1) == v) consistent = true;
                        else forces = false;
                    }
                    if (!consistent) continue;
                    long long cost = w ? model.cost1[in] : model.cost0[in];
                    bool better;
                    if (best < 0) better = true;
                    else if (forces != best_forces) better = forces;
                    else better = forces ? cost < best_cost : cost > best_cost;
                    if (better) {
                        best = in;
                        best_value = w;
                        best_forces = forces;
                        best_cost = cost;
                    }
                }
            }
            if (best < 0) return -1;
            n = best;
            v = best_value;
        }
        return -1;
    }

    // Any unassigned input in the cone of a node
    int any_input(int start) {
        std::vector<int> stack{start};
        std::vector<int> seen;
        int found = -1;
        while (!stack.empty() && found < 0) {
            int n = stack.back();
            stack.pop_back();
            if (queued[n] & 8) continue;
            queued[n] |= 8;
            seen.push_back(n);
            if (is_input(n) && good[n] == X) found = n;
            if (good[n] != X && bad[n] != X) continue;
            for (int in : model.nodes[n].inputs)
                if (model.controllable[sram_free][in]) stack.push_back(in);
        }
        for (int n : seen) queued[n] &= ~8;
        return found;
    }

    // Next decision: input and value, or -1 for a conflict
    int next_decision(int &value) {
        bool activated = false;
        std::vector<int> open_sites;
        for (const SiteEntry &site : sites) {
            int signal = site_signal(site);
            if (good[signal] == X) open_sites.push_back(signal);
            else if (good[signal] != site.value) activated = true;
        }
        if (!activated) {
            for (size_t i = 0; i < sites.size(); i++) {
                int signal = site_signal(sites[i]);
                if (good[signal] != X) continue;
                int input = backtrace(signal, 1 - sites[i].value, value);
                if (input >= 0) return input;
                input = any_input(signal);
                if (input >= 0) {
                    value = 1 - sites[i].value;
                    return input;
                }
            }
            return -1;
        }
        std::vector<int> gates = frontier();
        for (int g : gates) {
            int objective_node, objective_value;
            if (!propagation_objective(g, objective_node, objective_value)) continue;
            int input = backtrace(objective_node, objective_value, value);
            if (input >= 0) return input;
        }
        for (int g : gates) {
            int input = any_input(g);
            if (input >= 0) {
                value = 0;
                return input;
            }
        }
        for (int signal : open_sites) {
            int input = any_input(signal);
            if (input >= 0) {
                value = 0;
                return input;
            }
        }
        return -1;
    }
};

}  // namespace

SearchResult search(SearchModel *pointer, const Fault &fault, bool sram_free, int backtrack_limit) {
    const SearchModel &model = *pointer;
    const Circuit &circuit = model.circuit;
    SearchResult result;
    FaultSite site = circuit.site(fault);
    Search state(model, sram_free);
    int count = int(model.nodes.size());
    state.stem_value.assign(count, -1);
    state.branch.assign(count, {});

    // Fault sites in both frames
    auto add_stem = [&](int n) {
        state.sites.push_back({n, -1, site.value});
        state.stem_value[n] = site.value;
    };
    auto add_branch = [&](int n, int k) {
        state.sites.push_back({n, k, site.value});
        state.branch[n].push_back({k, site.value});
    };
    if (site.stem_net >= 0) {
        add_stem(site.stem_net);
        if (model.frame1_of_net[site.stem_net] >= 0) add_stem(model.frame1_of_net[site.stem_net]);
    }
    for (auto &gate_input : site.gate_inputs) {
        int net = circuit.gates[gate_input.first].output;
        add_branch(net, gate_input.second);
        if (model.frame1_of_net[net] >= 0) add_branch(model.frame1_of_net[net], gate_input.second);
    }
    if (site.flop >= 0) {
        int capture = model.capture_of_flop[site.flop];
        if (capture < 0 || site.flop_pin == PinReset) return result;
        if (site.flop_pin == PinClock) {
            add_branch(capture, 0);
            add_branch(capture, 1);
        } else {
            int position = site.flop_pin == PinScanEnable ? 2 : site.flop_pin == PinData ? 3 : 4;
            add_branch(capture, position);
        }
    }
    if (state.sites.empty()) return result;

    state.good = model.baseline[sram_free];
    state.bad = state.good;
    int max_level = 0;
    for (const Node &node : model.nodes) max_level = std::max(max_level, node.level);
    state.queue.assign(max_level + 1, {});
    state.queued.assign(count, 0);
    for (const SiteEntry &entry : state.sites) state.schedule(entry.node);
    state.imply();

    struct Decision {
        int node;
        int value;
        bool flipped;
    };
    std::vector<Decision> decisions;
    for (;;) {
        if (state.detected()) {
            result.status = SearchResult::Found;
            break;
        }
        int value = 0;
        int input = state.next_decision(value);
        if (input >= 0) {
            decisions.push_back({input, value, false});
            state.assign(input, value);
            continue;
        }
        // Conflict: flip the latest decision not yet flipped
        bool resumed = false;
        while (!decisions.empty()) {
            Decision &last = decisions.back();
            if (!last.flipped) {
                last.flipped = true;
                last.value = 1 - last.value;
                state.backtracks++;
                state.assign(last.node, last.value);
                resumed = true;
                break;
            }
            state.unassign(last.node);
            decisions.pop_back();
        }
        if (!resumed) {
            result.status = SearchResult::Untestable;
            break;
        }
        if (state.backtracks > backtrack_limit) {
            result.status = SearchResult::Aborted;
            break;
        }
    }
    result.backtracks = state.backtracks;
    if (result.status == SearchResult::Found) {
        result.load.assign(circuit.flops.size(), -1);
        result.inputs.assign(circuit.free_inputs.size(), -1);
        for (const Decision &decision : decisions) {
            const Node &node = model.nodes[decision.node];
            if (node.kind == NodeKind::Free) result.inputs[node.index] = decision.value;
            else if (node.kind == NodeKind::Load) result.load[node.index] = decision.value;
        }
    }
    return result;
}

}  // namespace atpg
