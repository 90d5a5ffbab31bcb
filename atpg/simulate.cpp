// Three-valued simulation of 64 patterns at once: good machine, capture faults, chain test
#include "circuit.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <unordered_map>

namespace atpg {

namespace {

inline Value eval_function(const Function &function, const Value *in) {
    Value result{0, 0};
    for (const Cube &cube : function.on_primes) {
        uint64_t term = ~0ull;
        for (int i = 0; i < function.inputs; i++)
            if ((cube.care >> i) & 1) term &= ((cube.polarity >> i) & 1) ? in[i].one : in[i].zero;
        result.one |= term;
    }
    for (const Cube &cube : function.off_primes) {
        uint64_t term = ~0ull;
        for (int i = 0; i < function.inputs; i++)
            if ((cube.care >> i) & 1) term &= ((cube.polarity >> i) & 1) ? in[i].one : in[i].zero;
        result.zero |= term;
    }
    return result;
}

// GCLK of a clock gate, with its latch: open while CLK is low
inline Value eval_clock_gate(const Value *in, Value previous, Value &latch) {
    Value clock = in[0];
    Value enable{in[1].one | in[2].one, in[1].zero & in[2].zero};
    Value held = value_merge(previous, enable);
    latch = Value{(clock.zero & enable.one) | (clock.one & previous.one) | (~(clock.zero | clock.one) & held.one),
                  (clock.zero & enable.zero) | (clock.one & previous.zero) | (~(clock.zero | clock.one) & held.zero)};
    return Value{clock.one & latch.one, clock.zero | latch.zero};
}

inline Value force(Value v, uint64_t mask, int stuck) {
    if (stuck) return Value{v.one | mask, v.zero & ~mask};
    return Value{v.one & ~mask, v.zero | mask};
}

inline Value mux(Value select, Value low, Value high) {
    return Value{(select.zero & low.one) | (select.one & high.one) | (low.one & high.one),
                 (select.zero & low.zero) | (select.one & high.zero) | (low.zero & high.zero)};
}

// Stuck-at faults of 64 machines at once, one per bit
struct Force {
    int position;
    uint64_t mask;
    int value;
};

struct Injection {
    std::vector<uint8_t> net_flag, gate_flag, flop_flag;
    std::unordered_map<int, std::vector<Force>> net_forces, gate_forces, flop_forces;
    void clear() {
        for (auto &entry : net_forces) net_flag[entry.first] = 0;
        for (auto &entry : gate_forces) gate_flag[entry.first] = 0;
        for (auto &entry : flop_forces) flop_flag[entry.first] = 0;
        net_forces.clear();
        gate_forces.clear();
        flop_forces.clear();
    }
    void add(const FaultSite &site, uint64_t mask) {
        if (site.stem_net >= 0) {
            net_flag[site.stem_net] = 1;
            net_forces[site.stem_net].push_back({0, mask, site.value});
        }
        for (auto &gate_input : site.gate_inputs) {
            gate_flag[gate_input.first] = 1;
            gate_forces[gate_input.first].push_back({gate_input.second, mask, site.value});
        }
        if (site.flop >= 0) {
            flop_flag[site.flop] = 1;
            flop_forces[site.flop].push_back({site.flop_pin, mask, site.value});
        }
    }
    Value net(int n, Value v) const {
        if (!net_flag[n]) return v;
        for (const Force &f : net_forces.at(n)) v = force(v, f.mask, f.value);
        return v;
    }
    Value flop_pin(int flop, int pin, Value v) const {
        if (!flop_flag[flop]) return v;
        for (const Force &f : flop_forces.at(flop))
            if (f.position == pin) v = force(v, f.mask, f.value);
        return v;
    }
};

void set_sources(const Circuit &circuit, std::vector<Value> &net, const std::vector<Value> &q, const Injection *injection) {
    for (int n : circuit.source_nets) {
        switch (circuit.source[n]) {
        case Source::Constant0: net[n] = value_const(0); break;
        case Source::Constant1: net[n] = value_const(1); break;
        case Source::FlopOutput: net[n] = q[circuit.net_flop[n]]; break;
        case Source::SramOutput:
        case Source::Undriven: net[n] = value_x(); break;
        default: break;
        }
        if (injection) net[n] = injection->net(n, net[n]);
    }
}

inline void evaluate_gate(const Circuit &circuit, int g, std::vector<Value> &net, const std::vector<Value> &previous_latch,
                          std::vector<Value> &latch, const Injection *injection) {
    const Gate &gate = circuit.gates[g];
    Value in[8];
    int count = int(gate.inputs.size());
    for (int k = 0; k < count; k++) in[k] = net[gate.inputs[k]];
    if (injection && injection->gate_flag[g])
        for (const Force &f : injection->gate_forces.at(g)) in[f.position] = force(in[f.position], f.mask, f.value);
    Value out;
    if (gate.kind == GateKind::ClockGate) out = eval_clock_gate(in, previous_latch[gate.clock_gate], latch[gate.clock_gate]);
    else out = eval_function(circuit.functions[gate.function], in);
    if (injection && injection->net_flag[gate.output]) out = injection->net(gate.output, out);
    net[gate.output] = out;
}

void evaluate_with(const Circuit &circuit, std::vector<Value> &net, const std::vector<Value> &q,
                   const std::vector<Value> &previous_latch, std::vector<Value> &latch, const std::vector<int> *subset,
                   const Injection *injection) {
    latch = previous_latch;
    if (subset) {
        for (int g : *subset) evaluate_gate(circuit, g, net, previous_latch, latch, injection);
        return;
    }
    set_sources(circuit, net, q, injection);
    for (int g = 0; g < int(circuit.gates.size()); g++) evaluate_gate(circuit, g, net, previous_latch, latch, injection);
}

Value flop_pin(const Circuit &circuit, const std::vector<Value> &net, int f, int pin, const Injection *injection) {
    Value v = net[circuit.flops[f].net[pin]];
    return injection ? injection->flop_pin(f, pin, v) : v;
}

// Clears flops whose reset is asserted; true when a flop changed
bool apply_resets(const Circuit &circuit, const std::vector<Value> &net, std::vector<Value> &q, const Injection *injection) {
    bool changed = false;
    for (size_t f = 0; f < circuit.flops.size(); f++) {
        Value next = reset_value(flop_pin(circuit, net, int(f), PinReset, injection), q[f]);
        if (next != q[f]) {
            q[f] = next;
            changed = true;
        }
    }
    return changed;
}

void settle(const Circuit &circuit, std::vector<Value> &net, std::vector<Value> &q, const std::vector<Value> &previous_latch,
            std::vector<Value> &latch, const Injection *injection, const std::vector<int> *subset = nullptr) {
    for (int round = 0;; round++) {
        if (subset) set_sources(circuit, net, q, injection);
        evaluate_with(circuit, net, q, previous_latch, latch, subset, injection);
        if (!apply_resets(circuit, net, q, injection)) return;
        if (round > 16) fail("asynchronous resets do not settle");
    }
}

// Every flop across one clock transition: frame 'before' to frame 'after'
void capture_all(const Circuit &circuit, const std::vector<Value> &before, const std::vector<Value> &after,
                 const std::vector<Value> &q_before, std::vector<Value> &q_after, const Injection *injection) {
    q_after.resize(circuit.flops.size());
    for (size_t f = 0; f < circuit.flops.size(); f++) {
        int i = int(f);
        Value next = capture_value(flop_pin(circuit, before, i, PinClock, injection), flop_pin(circuit, after, i, PinClock, injection),
                                   flop_pin(circuit, before, i, PinData, injection), flop_pin(circuit, before, i, PinScanData, injection),
                                   flop_pin(circuit, before, i, PinScanEnable, injection), q_before[f]);
        q_after[f] = reset_value(flop_pin(circuit, before, i, PinReset, injection), next);
    }
}

void set_port(const Circuit &circuit, std::vector<Value> &net, const std::string &name, Value v) {
    int p = circuit.port(name);
    if (p >= 0) net[circuit.netlist.ports[p].net] = v;
}

// Inputs of a shift period, scan inputs left to the caller
void set_shift_inputs(const Circuit &circuit, std::vector<Value> &net) {
    for (int p : circuit.input_ports) net[circuit.netlist.ports[p].net] = value_const(0);
    set_port(circuit, net, "test_mode", value_const(1));
    set_port(circuit, net, "scan_en", value_const(1));
    set_port(circuit, net, "rst_n", value_const(1));
    set_port(circuit, net, "spi_cs_n", value_const(1));
    set_port(circuit, net, "link_ready", value_const(1));
}

}  // namespace

void evaluate(const Circuit &circuit, std::vector<Value> &net, const std::vector<Value> &q,
              const std::vector<Value> &previous_latch, std::vector<Value> &latch, const std::vector<int> *subset) {
    evaluate_with(circuit, net, q, previous_latch, latch, subset, nullptr);
}

Value capture_value(Value clock_before, Value clock_after, Value data, Value scan_data, Value scan_enable, Value q) {
    Value next = mux(scan_enable, data, scan_data);
    uint64_t edge = clock_before.zero & clock_after.one;
    uint64_t none = clock_before.one | clock_after.zero;
    Value unsure = value_merge(q, next);
    return Value{(edge & next.one) | (none & q.one) | (~(edge | none) & unsure.one),
                 (edge & next.zero) | (none & q.zero) | (~(edge | none) & unsure.zero)};
}

Value reset_value(Value reset, Value q) {
    Value cleared = value_merge(q, value_const(0));
    return Value{(reset.one & q.one) | (~(reset.one | reset.zero) & cleared.one),
                 reset.zero | (reset.one & q.zero) | (~(reset.one | reset.zero) & cleared.zero)};
}

void simulate_batch(const Circuit &circuit, const std::vector<const Pattern *> &patterns, Frames &frames) {
    int nets = int(circuit.netlist.net_names.size());
    bool reset = !patterns.empty() && patterns[0]->reset;
    frames.reset = reset;
    std::vector<Value> &e0 = frames.net[0];
    e0.assign(nets, value_x());
    set_shift_inputs(circuit, e0);
    set_port(circuit, e0, "scan_en", value_const(0));
    set_port(circuit, e0, "rst_n", value_const(reset ? 0 : 1));
    e0[circuit.clock_net] = value_const(0);
    for (size_t i = 0; i < circuit.free_inputs.size(); i++) {
        Value v = value_x();
        for (size_t b = 0; b < patterns.size(); b++) {
            if (patterns[b]->inputs[i]) v.one |= 1ull << b;
            else v.zero |= 1ull << b;
        }
        e0[circuit.netlist.ports[circuit.free_inputs[i]].net] = v;
    }
    std::vector<Value> &q0 = frames.q[0];
    q0.assign(circuit.flops.size(), value_x());
    for (size_t f = 0; f < circuit.flops.size(); f++) {
        if (circuit.flops[f].chain < 0) continue;
        Value v = value_x();
        for (size_t b = 0; b < patterns.size(); b++) {
            if (patterns[b]->load[f]) v.one |= 1ull << b;
            else v.zero |= 1ull << b;
        }
        q0[f] = v;
    }
    frames.loaded = q0;
    std::vector<Value> no_latch(circuit.clock_gate_count, value_x());
    settle(circuit, e0, q0, no_latch, frames.latch[0], nullptr);
    if (reset) {
        for (int k = 1; k < 3; k++) {
            frames.net[k] = e0;
            frames.q[k] = q0;
            frames.latch[k] = frames.latch[0];
        }
        return;
    }

    // Rising edge: clocks from the clock network, data from before the edge
    std::vector<Value> &e1 = frames.net[1];
    e1 = e0;
    e1[circuit.clock_net] = value_const(1);
    evaluate(circuit, e1, q0, frames.latch[0], frames.latch[1], &circuit.clock_gates_list);
    std::vector<Value> clock_pins(circuit.flops.size());
    for (size_t f = 0; f < circuit.flops.size(); f++) clock_pins[f] = e1[circuit.flops[f].net[PinClock]];
    capture_all(circuit, e0, e1, q0, frames.q[1], nullptr);
    settle(circuit, e1, frames.q[1], frames.latch[0], frames.latch[1], nullptr);
    e1[circuit.clock_net] = value_const(1);
    for (size_t f = 0; f < circuit.flops.size(); f++)
        if (e1[circuit.flops[f].net[PinClock]] != clock_pins[f])
            fail("the clock of " + circuit.netlist.instances[circuit.flops[f].instance].name + " depends on the state after the rising edge");

    // Falling edge: the falling-edge flops take what the rising edge left
    std::vector<Value> &e2 = frames.net[2];
    e2 = e1;
    e2[circuit.clock_net] = value_const(0);
    evaluate(circuit, e2, frames.q[1], frames.latch[1], frames.latch[2], &circuit.clock_gates_list);
    capture_all(circuit, e1, e2, frames.q[1], frames.q[2], nullptr);
}

// Capture fault simulation, event driven from the fault site in each of the three frames

struct FaultSimulator {
    const Circuit &circuit;
    std::vector<Value> value[3], latch[3], q[3];
    std::vector<uint32_t> value_stamp[3], latch_stamp[3], q_stamp[3], queued[3];
    std::vector<std::vector<int>> bucket;
    std::vector<int> changed_nets[3], changed_latches[3];
    std::vector<int> touched;
    std::vector<uint32_t> touched_stamp;
    std::vector<int> changed_outputs;
    uint32_t token = 0;
    int pending = 0;
    int lowest = 0;
    const Frames *frames = nullptr;
    const FaultSite *site = nullptr;

    explicit FaultSimulator(const Circuit &c) : circuit(c) {
        size_t nets = c.netlist.net_names.size();
        for (int k = 0; k < 3; k++) {
            value[k].assign(nets, value_x());
            value_stamp[k].assign(nets, 0);
            latch[k].assign(c.clock_gate_count, value_x());
            latch_stamp[k].assign(c.clock_gate_count, 0);
            q[k].assign(c.flops.size(), value_x());
            q_stamp[k].assign(c.flops.size(), 0);
            queued[k].assign(c.gates.size(), 0);
        }
        touched_stamp.assign(c.flops.size(), 0);
        bucket.assign(c.levels + 1, {});
    }

    Value get(int frame, int net) const {
        if (value_stamp[frame][net] == token) return value[frame][net];
        if (frame == 2 && !circuit.clock_net_flag[net]) return get(1, net);
        return frames->net[frame][net];
    }
    Value get_latch(int frame, int index) const {
        if (frame < 0) return value_x();
        return latch_stamp[frame][index] == token ? latch[frame][index] : frames->latch[frame][index];
    }
    Value get_q(int frame, int flop) const { return q_stamp[frame][flop] == token ? q[frame][flop] : frames->q[frame][flop]; }
    Value get_pin(int frame, int flop, int pin) const {
        Value v = get(frame, circuit.flops[flop].net[pin]);
        if (site->flop == flop && site->flop_pin == pin) v = value_const(site->value);
        return v;
    }
    bool allowed(int frame, int g) const {
        return frame == 0 || (frame == 1 ? circuit.frame1_gate[g] : circuit.frame2_gate[g]);
    }
    void touch(int flop) {
        if (touched_stamp[flop] == token) return;
        touched_stamp[flop] = token;
        touched.push_back(flop);
    }
    void schedule(int frame, int g) {
        if (!allowed(frame, g) || queued[frame][g] == token) return;
        queued[frame][g] = token;
        int level = circuit.gates[g].level;
        bucket[level].push_back(g);
        pending++;
        lowest = std::min(lowest, level);
    }
    void set(int frame, int net, Value v) {
        if (site->stem_net == net) v = value_const(site->value);
        if (v == get(frame, net)) return;
        if (value_stamp[frame][net] != token) changed_nets[frame].push_back(net);
        value[frame][net] = v;
        value_stamp[frame][net] = token;
        const NetReaders &readers = circuit.readers[net];
        for (auto &reader : readers.gates) schedule(frame, reader.first);
        for (auto &reader : readers.flops) touch(reader.first);
        if (frame == 0 && circuit.is_output_net[net]) changed_outputs.push_back(net);
    }
    void set_q(int frame, int flop, Value v) {
        if (v == get_q(frame, flop)) return;
        q[frame][flop] = v;
        q_stamp[frame][flop] = token;
        int net = circuit.flops[flop].net[PinOutput];
        if (net >= 0) set(frame, net, v);
    }
    void evaluate_gate(int frame, int g) {
        const Gate &gate = circuit.gates[g];
        Value in[8];
        int count = int(gate.inputs.size());
        for (int k = 0; k < count; k++) in[k] = get(frame, gate.inputs[k]);
        for (auto &gate_input : site->gate_inputs)
            if (gate_input.first == g) in[gate_input.second] = value_const(site->value);
        Value out;
        if (gate.kind == GateKind::ClockGate) {
            Value new_latch;
            out = eval_clock_gate(in, get_latch(frame - 1, gate.clock_gate), new_latch);
            if (new_latch != get_latch(frame, gate.clock_gate)) {
                if (latch_stamp[frame][gate.clock_gate] != token) changed_latches[frame].push_back(g);
                latch[frame][gate.clock_gate] = new_latch;
                latch_stamp[frame][gate.clock_gate] = token;
            }
        } else {
            out = eval_function(circuit.functions[gate.function], in);
        }
        set(frame, gate.output, out);
    }
    void propagate(int frame) {
        for (int level = lowest; pending > 0 && level < int(bucket.size()); level++) {
            std::vector<int> &list = bucket[level];
            for (size_t i = 0; i < list.size(); i++) {
                pending--;
                evaluate_gate(frame, list[i]);
            }
            list.clear();
        }
        lowest = int(bucket.size());
    }
    void start_frame(int frame) {
        changed_nets[frame].clear();
        changed_latches[frame].clear();
        if (site->stem_net >= 0) {
            int net = site->stem_net;
            if (frame == 0 || circuit.driver[net] < 0 || allowed(frame, circuit.driver[net]) || circuit.clock_net_flag[net])
                set(frame, net, value_const(site->value));
        }
        for (auto &gate_input : site->gate_inputs) schedule(frame, gate_input.first);
        if (frame > 0)
            for (int g : changed_latches[frame - 1]) schedule(frame, g);
    }
    void settle_resets(int frame) {
        for (int round = 0; round < 16; round++) {
            bool changed = false;
            for (size_t i = 0; i < touched.size(); i++) {
                int f = touched[i];
                Value next = reset_value(get_pin(frame, f, PinReset), frame == 0 ? frames->loaded[f] : get_q(frame, f));
                if (next != get_q(frame, f)) {
                    set_q(frame, f, next);
                    changed = true;
                }
            }
            if (!changed) return;
            propagate(frame);
        }
    }

    uint64_t run(const Frames &batch, const FaultSite &fault_site) {
        frames = &batch;
        site = &fault_site;
        token++;
        touched.clear();
        changed_outputs.clear();
        pending = 0;
        lowest = int(bucket.size());
        if (site->flop >= 0) touch(site->flop);
        if (site->stem_net >= 0 && circuit.net_flop[site->stem_net] >= 0) touch(circuit.net_flop[site->stem_net]);

        // Before the rising edge: outputs are strobed here
        start_frame(0);
        propagate(0);
        settle_resets(0);
        uint64_t detected = 0;
        for (int net : changed_outputs) detected |= differ(batch.net[0][net], get(0, net));
        int last_frame = 0;

        if (!batch.reset) {
            // Rising edge
            start_frame(1);
            propagate(1);
            size_t snapshot = touched.size();
            for (size_t i = 0; i < snapshot; i++) {
                int f = touched[i];
                Value next = capture_value(get_pin(0, f, PinClock), get_pin(1, f, PinClock), get_pin(0, f, PinData),
                                           get_pin(0, f, PinScanData), get_pin(0, f, PinScanEnable), get_q(0, f));
                next = reset_value(get_pin(0, f, PinReset), next);
                set_q(1, f, next);
            }
            propagate(1);
            settle_resets(1);

            // Falling edge
            start_frame(2);
            for (int net : changed_nets[1])
                for (auto &reader : circuit.readers[net].gates) schedule(2, reader.first);
            propagate(2);
            for (size_t i = 0; i < touched.size(); i++) {
                int f = touched[i];
                Value next = capture_value(get_pin(1, f, PinClock), get_pin(2, f, PinClock), get_pin(1, f, PinData),
                                           get_pin(1, f, PinScanData), get_pin(1, f, PinScanEnable), get_q(1, f));
                if (next != get_q(2, f)) {
                    q[2][f] = next;
                    q_stamp[2][f] = token;
                }
            }
            last_frame = 2;
        }

        // Unload
        for (int f : touched) {
            const Flop &flop = circuit.flops[f];
            if (flop.chain < 0) continue;
            Value seen = get_q(last_frame, f);
            if (site->stem_net >= 0 && site->stem_net == flop.net[PinOutput]) seen = value_const(site->value);
            detected |= differ(batch.q[last_frame][f], seen);
        }
        return detected;
    }
};

FaultSimulator *new_fault_simulator(const Circuit &circuit) { return new FaultSimulator(circuit); }
void delete_fault_simulator(FaultSimulator *simulator) { delete simulator; }
uint64_t simulate_fault(FaultSimulator *simulator, const Frames &frames, const FaultSite &site) {
    return simulator->run(frames, site);
}

// Chain test: load and unload of the chain test pattern, both clock edges in every shift period

namespace {

struct ShiftMachine {
    const Circuit &circuit;
    std::vector<Value> e0, e1, e2, q, q_next, latch0, latch1, latch2;
    std::vector<int> frame0_list, frame1_list;
    bool whole = true;

    // Gates outside 'needed' are left out; a cell with its scan enable at 1 ignores its data input
    ShiftMachine(const Circuit &c, const std::vector<uint8_t> *needed) : circuit(c), whole(needed == nullptr) {
        size_t nets = c.netlist.net_names.size();
        e0.assign(nets, value_x());
        q.assign(c.flops.size(), value_x());
        latch2.assign(c.clock_gate_count, value_x());
        for (size_t g = 0; g < c.gates.size(); g++) {
            bool used = whole || (*needed)[c.gates[g].output];
            if (used) frame0_list.push_back(int(g));
            if (c.frame1_gate[g] && used) frame1_list.push_back(int(g));
        }
    }

    // One shift period, evaluated in place; fills the scan output values at the strobe
    std::vector<Value> clock_before, data, reset_before;
    std::vector<int> waiting;

    // The periods of the test_setup macro, clock low: test_mode raised while rst_n is low, then rst_n released
    void setup(const Injection *injection) {
        for (int step = 0; step < 4; step++) {
            set_shift_inputs(circuit, e0);
            set_port(circuit, e0, "scan_en", value_const(0));
            set_port(circuit, e0, "rst_n", value_const(step == 3 ? 1 : 0));
            set_port(circuit, e0, "test_mode", value_const(step == 0 ? 0 : 1));
            e0[circuit.clock_net] = value_const(0);
            settle(circuit, e0, q, latch2, latch0, injection, whole ? nullptr : &frame0_list);
            latch2 = latch0;
        }
    }

    void period(const std::vector<Value> &scan_in, std::vector<Value> &scan_out, const Injection *injection) {
        std::vector<Value> &e = e0;
        set_shift_inputs(circuit, e);
        for (size_t c = 0; c < circuit.chains.size(); c++) e[circuit.chains[c].scan_in_net] = scan_in[c];
        e[circuit.clock_net] = value_const(0);
        settle(circuit, e, q, latch2, latch0, injection, whole ? nullptr : &frame0_list);
        scan_out.resize(circuit.chains.size());
        for (size_t c = 0; c < circuit.chains.size(); c++) scan_out[c] = e[circuit.chains[c].scan_out_net];
        pulse(injection);
    }

    // A capture or reset capture of one pattern, the same in every machine
    void capture(const Pattern &pattern, const Injection *injection) {
        std::vector<Value> &e = e0;
        set_shift_inputs(circuit, e);
        set_port(circuit, e, "scan_en", value_const(0));
        set_port(circuit, e, "rst_n", value_const(pattern.reset ? 0 : 1));
        for (size_t i = 0; i < circuit.free_inputs.size(); i++)
            e[circuit.netlist.ports[circuit.free_inputs[i]].net] = value_const(pattern.inputs[i]);
        e[circuit.clock_net] = value_const(0);
        settle(circuit, e, q, latch2, latch0, injection, whole ? nullptr : &frame0_list);
        if (pattern.reset) {
            latch2 = latch0;
            return;
        }
        pulse(injection);
    }

    void pulse(const Injection *injection) {
        std::vector<Value> &e = e0;

        // Rising edge
        size_t flops = circuit.flops.size();
        clock_before.resize(flops);
        data.resize(flops);
        reset_before.resize(flops);
        for (size_t f = 0; f < flops; f++) {
            int i = int(f);
            clock_before[f] = flop_pin(circuit, e, i, PinClock, injection);
            data[f] = mux(flop_pin(circuit, e, i, PinScanEnable, injection), flop_pin(circuit, e, i, PinData, injection),
                          flop_pin(circuit, e, i, PinScanData, injection));
            reset_before[f] = flop_pin(circuit, e, i, PinReset, injection);
        }
        e[circuit.clock_net] = injection ? injection->net(circuit.clock_net, value_const(1)) : value_const(1);
        evaluate_with(circuit, e, q, latch0, latch1, &circuit.clock_gates_list, injection);
        for (size_t f = 0; f < flops; f++) {
            Value after = flop_pin(circuit, e, int(f), PinClock, injection);
            q[f] = reset_value(reset_before[f], capture_value(clock_before[f], after, data[f], data[f], value_const(0), q[f]));
            int net = circuit.flops[f].net[PinOutput];
            if (net >= 0) e[net] = injection ? injection->net(net, q[f]) : q[f];
        }
        evaluate_with(circuit, e, q, latch0, latch1, &frame1_list, injection);

        // Falling edge: only cells whose clock is not surely high can take a value
        waiting.clear();
        for (size_t f = 0; f < flops; f++) {
            int i = int(f);
            Value clock = flop_pin(circuit, e, i, PinClock, injection);
            if (clock.one == ~0ull) continue;
            clock_before[f] = clock;
            data[f] = mux(flop_pin(circuit, e, i, PinScanEnable, injection), flop_pin(circuit, e, i, PinData, injection),
                          flop_pin(circuit, e, i, PinScanData, injection));
            reset_before[f] = flop_pin(circuit, e, i, PinReset, injection);
            waiting.push_back(i);
        }
        e[circuit.clock_net] = injection ? injection->net(circuit.clock_net, value_const(0)) : value_const(0);
        evaluate_with(circuit, e, q, latch1, latch2, &circuit.clock_gates_list, injection);
        for (int f : waiting) {
            Value after = flop_pin(circuit, e, f, PinClock, injection);
            q[f] = reset_value(reset_before[f], capture_value(clock_before[f], after, data[f], data[f], value_const(0), q[f]));
        }
    }
};

char pad_char(Value v) {
    if (v.one == ~0ull) return 'H';
    if (v.zero == ~0ull) return 'L';
    return 'X';
}

// Faulty machines through the test setup and the chain test; the unload drives unload_in on the scan inputs
// where given (the load of pattern 0, as the test applies it), else unknown values
void simulate_shift_faults(const Circuit &circuit, const ShiftResult &result, const std::vector<std::string> *unload_in,
                           const std::vector<int> &candidates, std::vector<uint8_t> &detected, int threads) {
    int longest = circuit.longest_chain;
    int chains = int(circuit.chains.size());

    // Faults that reach a scan enable make the data inputs matter; they go in batches of their own
    size_t nets = circuit.netlist.net_names.size();
    std::vector<uint8_t> enable_tree(nets, 0);
    std::vector<int> stack;
    for (const Flop &flop : circuit.flops)
        if (flop.chain >= 0) stack.push_back(flop.net[PinScanEnable]);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        if (enable_tree[net]) continue;
        enable_tree[net] = 1;
        int g = circuit.driver[net];
        if (g >= 0)
            for (int in : circuit.gates[g].inputs) stack.push_back(in);
    }
    std::vector<int> order, whole_order;
    for (size_t i = 0; i < candidates.size(); i++) {
        const Fault &fault = circuit.faults[candidates[i]];
        FaultSite site = circuit.site(fault);
        bool whole = (site.stem_net >= 0 && enable_tree[site.stem_net]) ||
                     (site.flop >= 0 && site.flop_pin == PinScanEnable && site.value == 0);
        for (auto &gate_input : site.gate_inputs) whole |= bool(enable_tree[circuit.gates[gate_input.first].output]);
        (whole ? whole_order : order).push_back(int(i));
    }

    // Data cones of the cells whose scan enable a batch can disturb
    auto needed_nets = [&](const std::vector<int> &members) {
        std::vector<int> stack;
        std::vector<uint8_t> needed(circuit.shift_net.begin(), circuit.shift_net.end());
        std::vector<uint8_t> reached(nets, 0);
        std::vector<int> work;
        for (int i : members) {
            FaultSite site = circuit.site(circuit.faults[candidates[i]]);
            if (site.flop >= 0) work.push_back(circuit.flops[site.flop].net[PinData]);
            if (site.stem_net >= 0) stack.push_back(site.stem_net);
            for (auto &gate_input : site.gate_inputs) stack.push_back(circuit.gates[gate_input.first].output);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (reached[net] || !enable_tree[net]) continue;
            reached[net] = 1;
            for (auto &reader : circuit.readers[net].gates) stack.push_back(circuit.gates[reader.first].output);
            for (auto &reader : circuit.readers[net].flops)
                if (reader.second == PinScanEnable) work.push_back(circuit.flops[reader.first].net[PinData]);
        }
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            if (needed[net] == 2) continue;
            needed[net] = 2;
            int g = circuit.driver[net];
            if (g >= 0)
                for (int in : circuit.gates[g].inputs) work.push_back(in);
        }
        return needed;
    };
    struct Batch {
        std::vector<int> members;
        bool whole;
    };
    std::vector<Batch> batch_list;
    for (int pass = 0; pass < 2; pass++) {
        const std::vector<int> &list = pass == 0 ? whole_order : order;
        for (size_t first = 0; first < list.size(); first += 64)
            batch_list.push_back({std::vector<int>(list.begin() + first, list.begin() + std::min(list.size(), first + 64)), pass == 0});
    }

    // Faulty machines, 64 at a time
    detected.assign(candidates.size(), 0);
    bool progress = std::getenv("ATPG_PROGRESS") != nullptr;
    std::fprintf(stderr, "chain test: %zu faults on scan enables, %zu others, %zu gates in the shift cones of %zu\n",
                 whole_order.size(), order.size(),
                 size_t(std::count_if(circuit.gates.begin(), circuit.gates.end(), [&](const Gate &g) { return circuit.shift_net[g.output] != 0; })),
                 circuit.gates.size());
    std::vector<Value> expected_value(size_t(chains) * longest);
    for (int c = 0; c < chains; c++)
        for (int k = 0; k < longest; k++) {
            char e = result.expected[c][k];
            expected_value[size_t(c) * longest + k] = e == 'H' ? value_const(1) : e == 'L' ? value_const(0) : value_x();
        }
    // Cells that no reset clears in the test setup start unknown, so a fault that leaves them unclocked
    // shows only unknown values and counts as not detected
    auto pass = [&](const std::vector<Batch> &list, std::vector<uint8_t> &outcome) {
        parallel_for(int(list.size()), threads, [&](int batch, int) {
            Injection injection;
            injection.net_flag.assign(nets, 0);
            injection.gate_flag.assign(circuit.gates.size(), 0);
            injection.flop_flag.assign(circuit.flops.size(), 0);
            const Batch &work = list[batch];
            int count = int(work.members.size());
            uint64_t all = count == 64 ? ~0ull : ((1ull << count) - 1);
            for (int b = 0; b < count; b++) injection.add(circuit.site(circuit.faults[candidates[work.members[b]]]), 1ull << b);
            std::vector<uint8_t> needed = needed_nets(work.members);
            ShiftMachine machine(circuit, &needed);
            machine.setup(&injection);
            std::vector<Value> in(chains), out;
            for (int k = 0; k < longest; k++) {
                for (int c = 0; c < chains; c++) in[c] = value_const(result.load[c][k] - '0');
                machine.period(in, out, &injection);
            }
            uint64_t seen = 0, hidden = 0;
            for (int k = 0; k < longest && seen != all; k++) {
                for (int c = 0; c < chains; c++) in[c] = unload_in ? value_const((*unload_in)[c][k] - '0') : value_x();
                machine.period(in, out, &injection);
                for (int c = 0; c < chains; c++) {
                    Value expected = expected_value[size_t(c) * longest + k];
                    seen |= differ(expected, out[c]);
                    if (expected.one || expected.zero) hidden |= ~(out[c].one | out[c].zero);
                }
            }
            for (int b = 0; b < count; b++) outcome[work.members[b]] = ((seen >> b) & 1) ? 1 : ((hidden >> b) & 1) ? 2 : 0;
            if (progress) std::fprintf(stderr, "chain test batch %d of %zu (%s), %d of %d detected\n", batch, list.size(),
                                       work.whole ? "whole netlist" : "shift cones", __builtin_popcountll(seen), count);
        });
    };
    pass(batch_list, detected);
}

}  // namespace

ShiftResult chain_test(const Circuit &circuit, const std::vector<int> &candidates, std::vector<uint8_t> &detected, int threads) {
    int longest = circuit.longest_chain;
    int chains = int(circuit.chains.size());
    ShiftResult result;
    result.load.assign(chains, std::string(longest, '0'));
    result.expected.assign(chains, std::string(longest, 'X'));
    for (int c = 0; c < chains; c++) {
        int length = int(circuit.chains[c].flops.size());
        for (int j = 0; j < length; j++) result.load[c][longest - length + j] = (((j + 1) / 2) % 2) ? '1' : '0';
    }

    // Good machine, and a check of the chain tracing against it
    ShiftMachine good(circuit, nullptr);
    good.setup(nullptr);
    std::vector<Value> scan_in(chains), scan_out;
    for (int k = 0; k < longest; k++) {
        for (int c = 0; c < chains; c++) scan_in[c] = value_const(result.load[c][k] - '0');
        good.period(scan_in, scan_out, nullptr);
    }
    for (int k = 0; k < longest; k++) {
        for (int c = 0; c < chains; c++) scan_in[c] = value_x();
        good.period(scan_in, scan_out, nullptr);
        for (int c = 0; c < chains; c++) {
            int length = int(circuit.chains[c].flops.size());
            if (k >= length) continue;
            result.expected[c][k] = pad_char(scan_out[c]);
            const Flop &flop = circuit.flops[circuit.chains[c].flops[length - 1 - k]];
            int loaded = (result.load[c][longest - 1 - (length - 1 - k)] - '0') ^ flop.parity_in;
            char predicted = (loaded ^ flop.parity_out) ? 'H' : 'L';
            if (result.expected[c][k] != predicted)
                fail("chain test: chain " + std::to_string(c) + " shows " + std::string(1, result.expected[c][k]) +
                     " at shift " + std::to_string(k) + " where the chain trace predicts " + std::string(1, predicted));
        }
    }

    simulate_shift_faults(circuit, result, nullptr, candidates, detected, threads);
    return result;
}

void recheck_chain_test(const Circuit &circuit, const ShiftResult &chain_test, const std::vector<std::string> &unload_in,
                        const std::vector<int> &candidates, std::vector<uint8_t> &detected, int threads) {
    simulate_shift_faults(circuit, chain_test, &unload_in, candidates, detected, threads);
}


// Setup, chain test load, load of pattern 0, its capture and its unload, in the good machine
void check_first_pattern(const Circuit &circuit, const ShiftResult &chain_test, const FirstPattern &first) {
    int longest = circuit.longest_chain;
    int chains = int(circuit.chains.size());
    std::vector<Value> scan_in(chains), scan_out;
    ShiftMachine check(circuit, nullptr);
    check.setup(nullptr);
    for (int k = 0; k < longest; k++) {
        for (int c = 0; c < chains; c++) scan_in[c] = value_const(chain_test.load[c][k] - '0');
        check.period(scan_in, scan_out, nullptr);
    }
    for (int k = 0; k < longest; k++) {
        for (int c = 0; c < chains; c++) scan_in[c] = value_const(first.load[c][k] - '0');
        check.period(scan_in, scan_out, nullptr);
        for (int c = 0; c < chains; c++) {
            char e = chain_test.expected[c][k];
            if (e != 'X' && pad_char(scan_out[c]) != e) fail("chain test unload differs on chain " + std::to_string(c));
        }
    }
    check.capture(*first.pattern, nullptr);
    for (int k = 0; k < longest; k++) {
        for (int c = 0; c < chains; c++) scan_in[c] = value_x();
        check.period(scan_in, scan_out, nullptr);
        for (int c = 0; c < chains; c++) {
            char e = first.expected[c][k];
            if (e != 'X' && pad_char(scan_out[c]) != e)
                fail("pattern 0: shifting gives " + std::string(1, pad_char(scan_out[c])) + " on chain " + std::to_string(c) +
                     " at unload shift " + std::to_string(k) + " where the capture simulation expects " + std::string(1, e));
        }
    }
}

}  // namespace atpg

namespace atpg {

void trace_chains(Circuit &circuit) {
    std::mt19937_64 random(12345);
    size_t nets = circuit.netlist.net_names.size();
    std::vector<Value> e0(nets, value_x()), q(circuit.flops.size(), value_x()), no_latch(circuit.clock_gate_count, value_x()), latch;
    set_shift_inputs(circuit, e0);
    e0[circuit.clock_net] = value_const(0);
    for (const Chain &chain : circuit.chains) {
        uint64_t bits = random();
        e0[chain.scan_in_net] = Value{bits, ~bits};
    }
    for (size_t f = 0; f < circuit.flops.size(); f++) {
        if (circuit.flops[f].chain < 0) continue;
        uint64_t bits = random();
        q[f] = Value{bits, ~bits};
    }
    evaluate(circuit, e0, q, no_latch, latch, nullptr);
    std::vector<Value> e1 = e0, latch1;
    e1[circuit.clock_net] = value_const(1);
    evaluate(circuit, e1, q, latch, latch1, &circuit.clock_gates_list);

    auto name = [&](int f) { return circuit.netlist.instances[circuit.flops[f].instance].name; };
    auto link = [&](Value from, Value to, const std::string &where) {
        if (to.one == from.one && to.zero == from.zero) return 0;
        if (to.one == from.zero && to.zero == from.one) return 1;
        fail("scan path broken in shift mode at " + where);
    };
    for (size_t c = 0; c < circuit.chains.size(); c++) {
        Chain &chain = circuit.chains[c];
        int parity = 0;
        for (size_t p = 0; p < chain.flops.size(); p++) {
            int f = chain.flops[p];
            Flop &flop = circuit.flops[f];
            Value from = p == 0 ? e0[chain.scan_in_net] : q[chain.flops[p - 1]];
            parity ^= link(from, e0[flop.net[PinScanData]], "SCD of " + name(f));
            flop.parity_in = parity;
            if (e0[flop.net[PinScanEnable]] != value_const(1)) fail("SCE of " + name(f) + " is not 1 in shift mode");
            if (e0[flop.net[PinReset]] != value_const(1)) fail("RESET_B of " + name(f) + " is not 1 in shift mode");
            Value before = e0[flop.net[PinClock]], after = e1[flop.net[PinClock]];
            bool rises = before == value_const(0) && after == value_const(1);
            bool falls = before == value_const(1) && after == value_const(0);
            if (flop.falling ? !falls : !rises)
                fail("the clock of " + name(f) + " does not match its edge in the chain list during shift");
        }
        chain.out_parity = link(q[chain.flops.back()], e0[chain.scan_out_net], "scan output of chain " + std::to_string(c));
        int to_out = chain.out_parity;
        for (int p = int(chain.flops.size()) - 1; p >= 0; p--) {
            Flop &flop = circuit.flops[chain.flops[p]];
            flop.parity_out = to_out;
            if (p > 0) to_out ^= flop.parity_in ^ circuit.flops[chain.flops[p - 1]].parity_in;
        }
    }
}

}  // namespace atpg

// Multi-pulse capture: consecutive capture periods, with the SRAM macros as memories

namespace atpg {

namespace {

// Contents and output of one macro in 64 machines; a word that is not listed is unknown
struct MacroState {
    std::map<int, std::vector<Value>> words;
    std::vector<Value> out;
    Value last_bist_enable, last_enable;
    bool started = false;
};

struct PinSample {
    Value bist_enable, functional_enable, enable, write, read, clock;
    std::vector<Value> address, data, mask;
};

inline Value pin_value(const std::vector<Value> &e, int net) { return net < 0 ? value_x() : e[net]; }

void clear_machines(MacroState &state, uint64_t machines) {
    if (!machines) return;
    for (auto &word : state.words)
        for (Value &bit : word.second) {
            bit.one &= ~machines;
            bit.zero &= ~machines;
        }
}

struct MultiMachine {
    const Circuit &circuit;
    const std::vector<SramMacro> &srams;
    const Injection *injection;
    bool record;
    std::vector<Value> e, q, latch0, latch1, latch2;
    std::vector<MacroState> state;
    std::vector<Value> clock_before, data, reset_before;
    std::vector<int> waiting, frame1_list;
    std::vector<std::string> violations;

    MultiMachine(const Circuit &c, const std::vector<SramMacro> &s, const Injection *i, bool r)
        : circuit(c), srams(s), injection(i), record(r) {
        e.assign(c.netlist.net_names.size(), value_x());
        q.assign(c.flops.size(), value_x());
        latch2.assign(c.clock_gate_count, value_x());
        for (size_t g = 0; g < c.gates.size(); g++)
            if (c.frame1_gate[g]) frame1_list.push_back(int(g));
        state.resize(s.size());
        for (size_t m = 0; m < s.size(); m++) state[m].out.assign(s[m].data_out.size(), value_x());
    }

    void set_memory_outputs() {
        for (size_t m = 0; m < srams.size(); m++)
            for (size_t b = 0; b < srams[m].data_out.size(); b++) {
                int n = srams[m].data_out[b];
                if (n >= 0) e[n] = injection ? injection->net(n, state[m].out[b]) : state[m].out[b];
            }
    }

    void settle_period() {
        for (int round = 0;; round++) {
            latch0 = latch2;
            set_sources(circuit, e, q, injection);
            set_memory_outputs();
            for (int g = 0; g < int(circuit.gates.size()); g++) evaluate_gate(circuit, g, e, latch2, latch0, injection);
            if (!apply_resets(circuit, e, q, injection)) return;
            if (round > 16) fail("asynchronous resets do not settle");
        }
    }

    PinSample sample(const SramMacro &macro) const {
        PinSample pins;
        pins.bist_enable = pin_value(e, macro.bist_enable);
        pins.functional_enable = pin_value(e, macro.enable);
        Value select = pins.bist_enable;
        pins.enable = mux(select, pins.functional_enable, pin_value(e, macro.bist_memory_enable));
        pins.write = mux(select, pin_value(e, macro.write), pin_value(e, macro.bist_write));
        pins.read = mux(select, pin_value(e, macro.read), pin_value(e, macro.bist_read));
        pins.clock = mux(select, pin_value(e, macro.clock), pin_value(e, macro.bist_clock));
        auto bus = [&](const std::vector<int> &functional, const std::vector<int> &bist, std::vector<Value> &out) {
            out.resize(functional.size());
            for (size_t b = 0; b < functional.size(); b++)
                out[b] = mux(select, pin_value(e, functional[b]), b < bist.size() ? pin_value(e, bist[b]) : value_x());
        };
        bus(macro.address, macro.bist_address, pins.address);
        bus(macro.data_in, macro.bist_data_in, pins.data);
        bus(macro.mask, macro.bist_mask, pins.mask);
        return pins;
    }

    // The macro at a rising edge of the capture, edge counted from 1
    void access(size_t m, const PinSample &pins, Value clock_after, int edge) {
        const SramMacro &macro = srams[m];
        MacroState &memory = state[m];

        // An access within one cycle of a change of A_BIST_EN leaves the macro unknown
        if (memory.started) {
            Value now = pins.bist_enable, before = memory.last_bist_enable;
            uint64_t same = (now.one & before.one) | (now.zero & before.zero);
            uint64_t broken = ~same & (~memory.last_enable.zero | ~pins.functional_enable.zero);
            if (broken) {
                clear_machines(memory, broken);
                for (Value &bit : memory.out) bit = Value{bit.one & ~broken, bit.zero & ~broken};
                if (record) violations.push_back(macro.name + " at edge " + std::to_string(edge));
            }
        }
        memory.started = true;
        memory.last_bist_enable = pins.bist_enable;
        memory.last_enable = pins.functional_enable;

        uint64_t edge_sure = pins.clock.zero & clock_after.one;
        uint64_t no_edge = pins.clock.one | clock_after.zero;
        uint64_t write_sure = edge_sure & pins.enable.one & pins.write.one;
        uint64_t write_possible = ~no_edge & ~pins.enable.zero & ~pins.write.zero;
        uint64_t read_sure = edge_sure & pins.enable.one & pins.read.one & pins.write.zero;
        uint64_t read_possible = ~no_edge & ~pins.enable.zero & ~pins.read.zero;
        uint64_t known = ~0ull;
        for (const Value &bit : pins.address) known &= bit.one | bit.zero;

        // Writes of unknown place or occurrence spoil the whole memory of that machine
        clear_machines(memory, write_possible & ~(write_sure & known));

        auto group = [&](uint64_t machines) {
            std::map<int, uint64_t> by_address;
            for (uint64_t rest = machines; rest; rest &= rest - 1) {
                int b = __builtin_ctzll(rest);
                int address = 0;
                for (size_t k = 0; k < pins.address.size(); k++)
                    if ((pins.address[k].one >> b) & 1) address |= 1 << k;
                by_address[address] |= 1ull << b;
            }
            return by_address;
        };
        size_t width = macro.data_in.size();
        for (auto &entry : group(write_sure & known)) {
            std::vector<Value> &word = memory.words[entry.first];
            word.resize(width, value_x());
            for (size_t k = 0; k < width; k++) {
                Value old = word[k], in = pins.data[k], mask = k < pins.mask.size() ? pins.mask[k] : value_x();
                uint64_t open = ~(mask.one | mask.zero);
                Value next{(mask.one & in.one) | (mask.zero & old.one) | (open & in.one & old.one),
                           (mask.one & in.zero) | (mask.zero & old.zero) | (open & in.zero & old.zero)};
                word[k] = value_select(entry.second, next, old);
            }
        }

        // Output: the addressed word after a read or a write-through, unknown after any other possible read
        uint64_t shown = (read_sure | (write_sure & pins.read.one)) & known;
        uint64_t lost = read_possible & ~shown;
        for (Value &bit : memory.out) bit = Value{bit.one & ~lost, bit.zero & ~lost};
        for (auto &entry : group(shown)) {
            auto found = memory.words.find(entry.first);
            for (size_t k = 0; k < memory.out.size(); k++) {
                Value v = found == memory.words.end() || k >= found->second.size() ? value_x() : found->second[k];
                memory.out[k] = value_select(entry.second, v, memory.out[k]);
            }
        }
    }

    void run(const Pattern &pattern, MultiResponse &response) {
        for (size_t f = 0; f < circuit.flops.size(); f++)
            if (circuit.flops[f].chain >= 0) q[f] = value_const(pattern.load[f]);
        size_t flops = circuit.flops.size();
        clock_before.resize(flops);
        data.resize(flops);
        reset_before.resize(flops);
        std::vector<PinSample> pins(srams.size());
        for (int pulse = 0; pulse < pattern.pulses; pulse++) {
            set_shift_inputs(circuit, e);
            set_port(circuit, e, "scan_en", value_const(0));
            for (size_t i = 0; i < circuit.free_inputs.size(); i++)
                e[circuit.netlist.ports[circuit.free_inputs[i]].net] = value_const(pattern.inputs[i]);
            e[circuit.clock_net] = value_const(0);
            settle_period();
            if (pulse == 0) {
                response.outputs.clear();
                for (int port : circuit.strobed_outputs) response.outputs.push_back(e[circuit.netlist.ports[port].net]);
            }
            for (size_t m = 0; m < srams.size(); m++) pins[m] = sample(srams[m]);

            // Rising edge
            for (size_t f = 0; f < flops; f++) {
                int i = int(f);
                clock_before[f] = flop_pin(circuit, e, i, PinClock, injection);
                data[f] = mux(flop_pin(circuit, e, i, PinScanEnable, injection), flop_pin(circuit, e, i, PinData, injection),
                              flop_pin(circuit, e, i, PinScanData, injection));
                reset_before[f] = flop_pin(circuit, e, i, PinReset, injection);
            }
            e[circuit.clock_net] = injection ? injection->net(circuit.clock_net, value_const(1)) : value_const(1);
            evaluate_with(circuit, e, q, latch0, latch1, &circuit.clock_gates_list, injection);
            for (size_t m = 0; m < srams.size(); m++) {
                const SramMacro &macro = srams[m];
                Value after = mux(pins[m].bist_enable, pin_value(e, macro.clock), pin_value(e, macro.bist_clock));
                access(m, pins[m], after, pulse + 1);
            }
            for (size_t f = 0; f < flops; f++) {
                Value after = flop_pin(circuit, e, int(f), PinClock, injection);
                q[f] = reset_value(reset_before[f], capture_value(clock_before[f], after, data[f], data[f], value_const(0), q[f]));
                int net = circuit.flops[f].net[PinOutput];
                if (net >= 0) e[net] = injection ? injection->net(net, q[f]) : q[f];
            }
            set_memory_outputs();
            evaluate_with(circuit, e, q, latch0, latch1, &frame1_list, injection);

            // Falling edge
            waiting.clear();
            for (size_t f = 0; f < flops; f++) {
                int i = int(f);
                Value clock = flop_pin(circuit, e, i, PinClock, injection);
                if (clock.one == ~0ull) continue;
                clock_before[f] = clock;
                data[f] = mux(flop_pin(circuit, e, i, PinScanEnable, injection), flop_pin(circuit, e, i, PinData, injection),
                              flop_pin(circuit, e, i, PinScanData, injection));
                reset_before[f] = flop_pin(circuit, e, i, PinReset, injection);
                waiting.push_back(i);
            }
            e[circuit.clock_net] = injection ? injection->net(circuit.clock_net, value_const(0)) : value_const(0);
            evaluate_with(circuit, e, q, latch1, latch2, &circuit.clock_gates_list, injection);
            for (int f : waiting) {
                Value after = flop_pin(circuit, e, f, PinClock, injection);
                q[f] = reset_value(reset_before[f], capture_value(clock_before[f], after, data[f], data[f], value_const(0), q[f]));
            }
        }
        response.unload = q;
        response.violations = violations;
    }
};

}  // namespace

struct MultiSimulator {
    const Circuit &circuit;
    std::vector<SramMacro> srams;
    MultiSimulator(const Circuit &c, const std::vector<SramMacro> &s) : circuit(c), srams(s) {}
};

MultiSimulator *new_multi_simulator(const Circuit &circuit, const std::vector<SramMacro> &srams) {
    return new MultiSimulator(circuit, srams);
}

void delete_multi_simulator(MultiSimulator *simulator) { delete simulator; }

void simulate_multi_good(MultiSimulator *simulator, const Pattern &pattern, MultiResponse &response) {
    MultiMachine machine(simulator->circuit, simulator->srams, nullptr, true);
    machine.run(pattern, response);
}

void simulate_multi_faults(MultiSimulator *simulator, const Pattern &pattern, const MultiResponse &good,
                           const std::vector<FaultSite> &sites, uint64_t &detected, uint64_t &possible) {
    const Circuit &circuit = simulator->circuit;
    Injection injection;
    injection.net_flag.assign(circuit.netlist.net_names.size(), 0);
    injection.gate_flag.assign(circuit.gates.size(), 0);
    injection.flop_flag.assign(circuit.flops.size(), 0);
    for (size_t b = 0; b < sites.size() && b < 64; b++) injection.add(sites[b], 1ull << b);
    MultiMachine machine(circuit, simulator->srams, &injection, false);
    MultiResponse faulty;
    machine.run(pattern, faulty);
    uint64_t valid = sites.size() >= 64 ? ~0ull : ((1ull << sites.size()) - 1);
    detected = 0;
    possible = 0;
    auto compare = [&](Value expected, Value seen) {
        detected |= differ(expected, seen);
        if (expected.one == ~0ull || expected.zero == ~0ull) possible |= ~(seen.one | seen.zero);
    };
    for (size_t k = 0; k < good.outputs.size(); k++) compare(good.outputs[k], faulty.outputs[k]);
    for (size_t f = 0; f < circuit.flops.size(); f++) {
        if (circuit.flops[f].chain < 0) continue;
        Value seen = faulty.unload[f];
        int net = circuit.flops[f].net[PinOutput];
        if (net >= 0) seen = injection.net(net, seen);
        compare(good.unload[f], seen);
    }
    detected &= valid;
    possible &= valid & ~detected;
}

}  // namespace atpg
