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
    std::vector<std::vector<int>> net_node;      // sequential model: node of each net, by period
    std::vector<std::vector<int>> flop_capture;  // sequential model: value after each period's edges, by flop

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

void complete_model(SearchModel &model);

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
    complete_model(model);
    return pointer;
}

namespace {

void complete_model(SearchModel &model) {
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
}

}  // namespace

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
    const std::vector<int> *observe = nullptr;
    const std::vector<int> *distance = nullptr;
    std::vector<uint8_t> good, bad;
    std::vector<SiteEntry> sites;
    std::vector<int> stem_value;       // stuck value of a node output, -1 for none
    std::vector<std::vector<std::pair<int, int>>> branch;   // per node: input, value
    std::vector<std::vector<int>> queue;
    std::vector<uint8_t> queued;
    int backtracks = 0;

    Search(const SearchModel &m, bool free) : model(m), sram_free(free), observe(&m.observe), distance(&m.distance) {}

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
        for (int n : *observe)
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
        std::stable_sort(result.begin(), result.end(), [&](int a, int b) { return (*distance)[a] < (*distance)[b]; });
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

// Several capture periods unrolled: the state after each period's edges feeds the next period's logic, the free
// inputs hold their values, and the SRAM outputs stay unknown
SearchModel *new_sequential_model(const Circuit &circuit, int periods) {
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
    int clock_one = add_node(model, NodeKind::Constant, -1, 1, {});
    model.net_node.assign(periods, std::vector<int>(nets, -1));
    model.flop_capture.assign(periods, std::vector<int>(circuit.flops.size(), -1));

    for (int period = 0; period < periods; period++) {
        std::vector<int> &node_of = model.net_node[period];

        // Before the clock: sources, then one node per gate output
        for (int n = 0; n < nets; n++) {
            if (period > 0 && circuit.source[n] != Source::Gate &&
                !(circuit.source[n] == Source::FlopOutput && circuit.flops[circuit.net_flop[n]].chain >= 0)) {
                node_of[n] = model.net_node[0][n];
                continue;
            }
            switch (circuit.source[n]) {
            case Source::Input:
                if (free_index[n] >= 0) node_of[n] = add_node(model, NodeKind::Free, -1, free_index[n], {});
                else if (port_constant[n] >= 0) node_of[n] = add_node(model, NodeKind::Constant, -1, port_constant[n], {});
                else node_of[n] = add_node(model, NodeKind::Unknown, -1, -1, {});
                break;
            case Source::Constant0: node_of[n] = add_node(model, NodeKind::Constant, -1, 0, {}); break;
            case Source::Constant1: node_of[n] = add_node(model, NodeKind::Constant, -1, 1, {}); break;
            case Source::FlopOutput: {
                int f = circuit.net_flop[n];
                if (circuit.flops[f].chain >= 0) {
                    node_of[n] = period == 0 ? add_node(model, NodeKind::Load, -1, f, {}) : model.flop_capture[period - 1][f];
                } else {
                    Value v = circuit.constant[n];
                    if (v == value_const(0) || v == value_const(1)) node_of[n] = add_node(model, NodeKind::Constant, -1, v == value_const(1), {});
                    else node_of[n] = add_node(model, NodeKind::Unknown, -1, -1, {});
                }
                break;
            }
            case Source::SramOutput:
            case Source::Undriven: node_of[n] = add_node(model, NodeKind::Unknown, -1, -1, {}); break;
            case Source::Gate: {
                const Gate &gate = circuit.gates[circuit.driver[n]];
                int function = gate.kind == GateKind::ClockGate ? clock_gate_function : gate.function;
                node_of[n] = add_node(model, NodeKind::Logic, function, -1, {});
                break;
            }
            }
        }
        for (int n = 0; n < nets; n++) {
            if (circuit.source[n] != Source::Gate) continue;
            const Gate &gate = circuit.gates[circuit.driver[n]];
            std::vector<int> inputs;
            for (int in : gate.inputs) inputs.push_back(node_of[in]);
            model.nodes[node_of[n]].inputs = inputs;
        }

        // After the rising edge: the clock network and the cones of the falling-edge flops
        std::vector<int> frame1_of_net(nets, -1);
        for (size_t g = 0; g < circuit.gates.size(); g++)
            if (circuit.frame1_gate[g]) frame1_of_net[circuit.gates[g].output] = add_node(model, NodeKind::Logic, -1, -1, {});
        for (size_t f = 0; f < circuit.flops.size(); f++)
            if (circuit.flops[f].chain >= 0) model.flop_capture[period][f] = add_node(model, NodeKind::Logic, -1, -1, {});
        const std::vector<int> &capture = model.flop_capture[period];
        for (size_t g = 0; g < circuit.gates.size(); g++) {
            if (!circuit.frame1_gate[g]) continue;
            const Gate &gate = circuit.gates[g];
            bool clock_part = circuit.clock_net_flag[gate.output];
            Node &node = model.nodes[frame1_of_net[gate.output]];
            node.function = gate.kind == GateKind::ClockGate ? clock_gate_function : gate.function;
            for (size_t k = 0; k < gate.inputs.size(); k++) {
                int in = gate.inputs[k];
                int mapped = node_of[in];
                if (in == circuit.clock_net) mapped = clock_one;
                else if (gate.kind == GateKind::ClockGate && k > 0) mapped = node_of[in];
                else if (frame1_of_net[in] >= 0) mapped = frame1_of_net[in];
                else if (!clock_part && circuit.net_flop[in] >= 0 && !circuit.flops[circuit.net_flop[in]].falling &&
                         capture[circuit.net_flop[in]] >= 0)
                    mapped = capture[circuit.net_flop[in]];
                node.inputs.push_back(mapped);
            }
        }
        auto frame1 = [&](int net) {
            if (net == circuit.clock_net) return clock_one;
            if (frame1_of_net[net] >= 0) return frame1_of_net[net];
            int flop = circuit.net_flop[net];
            if (flop >= 0 && !circuit.flops[flop].falling && capture[flop] >= 0) return capture[flop];
            return node_of[net];
        };
        for (size_t f = 0; f < circuit.flops.size(); f++) {
            const Flop &flop = circuit.flops[f];
            if (flop.chain < 0) continue;
            Node &node = model.nodes[capture[f]];
            node.function = flop.falling ? falling_capture : rising_capture;
            auto data = [&](int pin) { return flop.falling ? frame1(flop.net[pin]) : node_of[flop.net[pin]]; };
            int q = period == 0 ? (flop.net[PinOutput] >= 0 ? node_of[flop.net[PinOutput]] : -1) : model.flop_capture[period - 1][f];
            if (q < 0) q = add_node(model, NodeKind::Load, -1, int(f), {});
            node.inputs = {node_of[flop.net[PinClock]], frame1(flop.net[PinClock]), data(PinScanEnable), data(PinData), data(PinScanData), q};
        }
    }
    model.is_observe.assign(model.nodes.size(), 0);
    complete_model(model);
    return pointer;
}

int sequential_node(const SearchModel *model, int period, int net) {
    if (net < 0 || period < 0 || period >= int(model->net_node.size())) return -1;
    return model->net_node[period][net];
}

// Justification of node values over the periods, with an optional fault whose effect must reach 'observe'
SearchResult search_sequence(SearchModel *pointer, const SequenceRequest &request) {
    const SearchModel &model = *pointer;
    const Circuit &circuit = model.circuit;
    SearchResult result;
    Search state(model, false);
    int count = int(model.nodes.size());
    state.stem_value.assign(count, -1);
    state.branch.assign(count, {});
    std::vector<int> distance;
    if (request.fault) {
        FaultSite site = circuit.site(*request.fault);
        std::vector<uint8_t> stem_done(count, 0);
        auto add_stem = [&](int n) {
            if (n < 0 || stem_done[n]) return;
            stem_done[n] = 1;
            state.sites.push_back({n, -1, site.value});
            state.stem_value[n] = site.value;
        };
        auto add_branch = [&](int n, int k) {
            state.sites.push_back({n, k, site.value});
            state.branch[n].push_back({k, site.value});
        };
        int periods = int(model.net_node.size());
        for (int period = 0; period < periods; period++) {
            if (site.stem_net >= 0) add_stem(model.net_node[period][site.stem_net]);
            for (auto &gate_input : site.gate_inputs) add_branch(model.net_node[period][circuit.gates[gate_input.first].output], gate_input.second);
            if (site.flop >= 0) {
                int capture = model.flop_capture[period][site.flop];
                if (capture < 0 || site.flop_pin == PinReset) return result;
                if (site.flop_pin == PinClock) {
                    add_branch(capture, 0);
                    add_branch(capture, 1);
                } else {
                    add_branch(capture, site.flop_pin == PinScanEnable ? 2 : site.flop_pin == PinData ? 3 : 4);
                }
            }
        }
        if (state.sites.empty()) return result;

        // Distance to the requested observe points
        distance.assign(count, infinite_cost);
        for (int n : request.observe) distance[n] = 0;
        for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
            int n = *it;
            for (int next : model.nodes[n].fanout) distance[n] = std::min(distance[n], distance[next] + 1);
        }
        state.observe = &request.observe;
        state.distance = &distance;
    }

    state.good = model.baseline[0];
    state.bad = state.good;
    int max_level = 0;
    for (const Node &node : model.nodes) max_level = std::max(max_level, node.level);
    state.queue.assign(max_level + 1, {});
    state.queued.assign(count, 0);
    for (const SiteEntry &entry : state.sites) state.schedule(entry.node);
    state.imply();

    // Fixed loads first; they are never flipped
    std::vector<int> load_node(circuit.flops.size(), -1);
    for (const Node &node : model.nodes)
        if (node.kind == NodeKind::Load && load_node[node.index] < 0) load_node[node.index] = int(&node - &model.nodes[0]);
    for (auto &fixed : request.fixed_loads) {
        int n = load_node[fixed.first];
        if (n < 0) continue;
        if (state.good[n] != X && state.good[n] != fixed.second) {
            result.status = SearchResult::Untestable;
            return result;
        }
        if (state.good[n] == X) state.assign(n, fixed.second);
    }

    auto conflict = [&]() {
        for (auto &value : request.values)
            if (state.good[value.first] != X && state.good[value.first] != value.second) return true;
        for (auto &relation : request.relations) {
            int a = state.good[relation[0]], b = state.good[relation[1]];
            if (a != X && b != X && (a == b) != (relation[2] == 1)) return true;
        }
        return false;
    };

    // An unassigned input that moves an open requirement, or -1
    auto requirement_decision = [&](int &value, bool &open) {
        open = false;
        auto toward = [&](int n, int v) {
            int input = state.backtrace(n, v, value);
            if (input >= 0) return input;
            input = state.any_input(n);
            if (input >= 0) value = v;
            return input;
        };
        for (auto &requirement : request.values) {
            if (state.good[requirement.first] != X) continue;
            open = true;
            int input = toward(requirement.first, requirement.second);
            if (input >= 0) return input;
            return -1;
        }
        for (auto &relation : request.relations) {
            int a = state.good[relation[0]], b = state.good[relation[1]];
            if (a != X && b != X) continue;
            open = true;
            int input = -1;
            if (a != X) input = toward(relation[1], relation[2] == 1 ? a : 1 - a);
            else if (b != X) input = toward(relation[0], relation[2] == 1 ? b : 1 - b);
            else {
                int v = model.cost0[relation[0]] <= model.cost1[relation[0]] ? 0 : 1;
                input = toward(relation[0], v);
            }
            return input;
        }
        return -1;
    };

    struct Decision {
        int node;
        int value;
        bool flipped;
    };
    std::vector<Decision> decisions;
    for (;;) {
        bool failed = conflict();
        if (!failed) {
            int value = 0, input = -1;
            bool open = false;
            if (request.fault && !state.detected()) {
                input = state.next_decision(value);
                open = true;
            } else {
                input = requirement_decision(value, open);
            }
            if (!open) {
                result.status = SearchResult::Found;
                break;
            }
            if (input >= 0) {
                decisions.push_back({input, value, false});
                state.assign(input, value);
                continue;
            }
        }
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
        if (state.backtracks > request.backtrack_limit) {
            result.status = SearchResult::Aborted;
            break;
        }
    }
    result.backtracks = state.backtracks;
    if (result.status == SearchResult::Found) {
        result.load.assign(circuit.flops.size(), -1);
        result.inputs.assign(circuit.free_inputs.size(), -1);
        for (int n = 0; n < count; n++) {
            const Node &node = model.nodes[n];
            if (state.good[n] == X) continue;
            if (node.kind == NodeKind::Free) result.inputs[node.index] = state.good[n];
            else if (node.kind == NodeKind::Load) result.load[node.index] = state.good[n];
        }
    }
    return result;
}

}  // namespace atpg
