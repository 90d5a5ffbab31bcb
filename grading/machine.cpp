// Event-driven three-valued simulation of 64 machines at once
#include "grading.h"

#include <algorithm>

namespace grading {

namespace {

inline int64_t pin_key(int instance, int pin) { return (int64_t(instance) << 16) | pin; }

inline Value eval_function(const atpg::Function &function, const Value *in) {
    uint64_t one = 0, zero = 0;
    for (const atpg::Cube &cube : function.on_primes) {
        uint64_t term = ~0ull;
        for (int i = 0; i < function.inputs; i++)
            if ((cube.care >> i) & 1) term &= ((cube.polarity >> i) & 1) ? in[i].one : in[i].zero;
        one |= term;
    }
    for (const atpg::Cube &cube : function.off_primes) {
        uint64_t term = ~0ull;
        for (int i = 0; i < function.inputs; i++)
            if ((cube.care >> i) & 1) term &= ((cube.polarity >> i) & 1) ? in[i].one : in[i].zero;
        zero |= term;
    }
    return Value{one, zero};
}

inline bool uniform(Value v, uint64_t mask) { return (v.one & mask) == mask || (v.zero & mask) == mask; }

inline int lane_value(Value v, int lane) {
    if ((v.one >> lane) & 1) return 1;
    if ((v.zero >> lane) & 1) return 0;
    return 2;
}

inline void set_lane(Value &v, int lane, int value) {
    uint64_t bit = 1ull << lane;
    v.one &= ~bit;
    v.zero &= ~bit;
    if (value == 1) v.one |= bit;
    if (value == 0) v.zero |= bit;
}

inline int merge(int a, int b) { return a == b ? a : 2; }

// Bit of a word written through its mask
inline int written(int old, int data, int mask) {
    if (mask == 1) return data;
    if (mask == 0) return old;
    return merge(old, data);
}

}  // namespace

Machine::Machine(const Model &m, Start s) : model(m), start(s) {
    net.assign(model.nets, atpg::value_x());
    flop_state.assign(model.flops.size(), atpg::value_x());
    flop_clock_seen.assign(model.flops.size(), atpg::value_x());
    latch.assign(model.latches, atpg::value_x());
    sram.resize(model.srams.size());
    bucket.assign(model.top_level + 1, {});
    queued.assign(model.gates.size(), 0);
    pending_marked.assign(model.flops.size() + model.srams.size(), 0);
    net_forced.assign(model.nets, 0);
    instance_forced.assign(model.netlist.instances.size(), 0);
}

void Machine::set_faults(const std::vector<const Fault *> &faults) {
    if (faults.size() > 64) fail("more than 64 faults in one machine");
    lanes = int(faults.size());
    active = lanes == 64 ? ~0ull : ((1ull << lanes) - 1);
    live = active;
    for (size_t lane = 0; lane < faults.size(); lane++) replace_fault(int(lane), nullptr, faults[lane]);
}

Force &Machine::force_of(const Fault &fault) {
    if (fault.output) {
        net_forced[fault.net] = 1;
        return net_force[fault.net];
    }
    instance_forced[fault.instance] = 1;
    return pin_force[pin_key(fault.instance, fault.pin)];
}

void Machine::replace_fault(int lane, const Fault *old_fault, const Fault *new_fault) {
    uint64_t bit = 1ull << lane;
    if (old_fault && !(old_fault->output && old_fault->net < 0)) {
        Force &force = force_of(*old_fault);
        force.one &= ~bit;
        force.zero &= ~bit;
    }
    if (new_fault && !(new_fault->output && new_fault->net < 0)) {
        Force &force = force_of(*new_fault);
        (new_fault->value ? force.one : force.zero) |= bit;
    }
    lanes = std::max(lanes, lane + 1);
}

Value Machine::read_pin(int instance, int pin, int net_index) const {
    Value v = net[net_index];
    if (instance_forced[instance]) {
        auto found = pin_force.find(pin_key(instance, pin));
        if (found != pin_force.end()) v = apply(v, found->second);
    }
    return v;
}

void Machine::set_net(int index, Value value) {
    if (net_forced[index]) value = apply(value, net_force.at(index));
    if (value == net[index]) return;
    net[index] = value;
    const int *reader = model.readers.data() + model.reader_start[index];
    const int *end = model.readers.data() + model.reader_start[index + 1];
    for (; reader != end; reader++) {
        int r = *reader;
        if (r >= 0) {
            if (!queued[r]) {
                queued[r] = 1;
                bucket[model.gate_level[r]].push_back(r);
            }
        } else if (!pending_marked[-1 - r]) {
            pending_marked[-1 - r] = 1;
            pending.push_back(-1 - r);
        }
    }
}

void Machine::evaluate(int g) {
    const Gate &gate = model.gates[g];
    evaluations++;
    Value in[8];
    int count = int(gate.inputs.size());
    if (instance_forced[gate.instance]) {
        for (int i = 0; i < count; i++) in[i] = read_pin(gate.instance, gate.input_pins[i], gate.inputs[i]);
    } else {
        for (int i = 0; i < count; i++) in[i] = net[gate.inputs[i]];
    }
    Value out;
    if (gate.latch >= 0) {
        // The latch is open while CLK is low and holds GATE | SCE
        Value data = value_or(in[0], in[1]);
        Value &state = latch[gate.latch];
        Value clock = in[2];
        Value next = atpg::value_select(clock.zero, data, state);
        uint64_t unsure = unknown(clock);
        next = atpg::value_select(unsure, atpg::value_merge(state, data), next);
        state = next;
        out = value_and(clock, state);
    } else if (gate.function < 0) {
        out = in[0];
    } else {
        out = eval_function(model.functions[gate.function], in);
    }
    set_net(gate.output, out);
}

void Machine::settle() {
    for (int level = 1; level <= model.top_level; level++) {
        std::vector<int> &list = bucket[level];
        for (size_t i = 0; i < list.size(); i++) {
            int g = list[i];
            queued[g] = 0;
            evaluate(g);
        }
        list.clear();
    }
}

void Machine::initialize() {
    for (const auto &constant : model.constant_nets) set_net(constant.first, atpg::value_const(constant.second));
    // The memory test's last element reads the background through every read register, and a part that
    // passes it has compared that word there, so each read register holds its background bit
    if (start == Start::Background)
        for (const auto &reg : model.read_registers) flop_state[reg.flop] = atpg::value_const(reg.bit & 1);
    for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].net[FlopOutput] >= 0) set_net(model.flops[f].net[FlopOutput], flop_state[f]);
    for (size_t s = 0; s < model.srams.size(); s++) {
        const Sram &m = model.srams[s];
        SramState &state = sram[s];
        state.memory.assign(size_t(m.words) * m.bits, atpg::value_x());
        if (start == Start::Background)
            for (int w = 0; w < m.words; w++)
                for (int b = 0; b < m.bits; b++) state.memory[size_t(w) * m.bits + b] = atpg::value_const(b & 1);
        // The memory test ends with a read of the background, which A_DOUT still holds
        state.data_out.assign(m.bits, atpg::value_x());
        if (start == Start::Background)
            for (int b = 0; b < m.bits; b++) state.data_out[b] = atpg::value_const(b & 1);
        state.clock_seen = atpg::value_x();
        int chunks = (m.words + 63) / 64;
        state.may_know.assign(size_t(64) * chunks, 0);
        if (start == Start::Background)
            for (int lane = 0; lane < 64; lane++)
                for (int w = 0; w < m.words; w++) state.may_know[size_t(lane) * chunks + w / 64] |= 1ull << (w % 64);
        state.bist_seen = atpg::value_x();
        state.enabled_seen = 0;
        for (int b = 0; b < m.bits; b++)
            if (m.data_out.net[b] >= 0) set_net(m.data_out.net[b], state.data_out[b]);
    }
    for (const auto &forced : net_force) set_net(forced.first, net[forced.first]);
    for (size_t g = 0; g < model.gates.size(); g++)
        if (!queued[g]) {
            queued[g] = 1;
            bucket[model.gates[g].level].push_back(int(g));
        }
    settle();
    for (size_t e = 0; e < pending_marked.size(); e++)
        if (!pending_marked[e]) {
            pending_marked[e] = 1;
            pending.push_back(int(e));
        }
    sequential();
}

Value Machine::flop_next(int f) {
    const Flop &flop = model.flops[f];
    Value clock = read_pin(flop.instance, flop.pin[FlopClock], flop.net[FlopClock]);
    Value old = flop_clock_seen[f];
    flop_clock_seen[f] = clock;
    uint64_t rise = old.zero & clock.one;
    uint64_t maybe = (old.zero & unknown(clock)) | (unknown(old) & clock.one);
    Value reset = read_pin(flop.instance, flop.pin[FlopReset], flop.net[FlopReset]);
    Value state = flop_state[f];
    if (rise | maybe) {
        Value data = read_pin(flop.instance, flop.pin[FlopData], flop.net[FlopData]);
        Value scan_data = read_pin(flop.instance, flop.pin[FlopScanData], flop.net[FlopScanData]);
        Value scan_enable = read_pin(flop.instance, flop.pin[FlopScanEnable], flop.net[FlopScanEnable]);
        Value next = value_mux(scan_enable, scan_data, data);
        next = Value{next.one & reset.one, next.zero | reset.zero};
        state = atpg::value_select(rise, next, state);
        state = atpg::value_select(maybe, atpg::value_merge(state, next), state);
    }
    // Asynchronous clear, unknown where RESET_B is unknown
    return Value{state.one & reset.one, state.zero | reset.zero};
}

void Machine::sequential() {
    std::vector<int> list;
    std::vector<std::pair<int, Value>> flop_updates;
    std::vector<std::pair<int, Value>> outputs;
    int rounds = 0;
    while (!pending.empty()) {
        if (++rounds > 1000) fail("the state does not settle: more than 1000 rounds of clock and reset events");
        list.swap(pending);
        pending.clear();
        flop_updates.clear();
        outputs.clear();
        int flops = int(model.flops.size());
        for (int element : list) {
            pending_marked[element] = 0;
            if (element < flops) {
                Value next = flop_next(element);
                if (next != flop_state[element]) flop_updates.push_back({element, next});
            } else {
                sram_edge(element - flops, outputs);
            }
        }
        for (const auto &update : flop_updates) {
            flop_state[update.first] = update.second;
            int q = model.flops[update.first].net[FlopOutput];
            if (q >= 0) set_net(q, update.second);
        }
        for (const auto &output : outputs) set_net(output.first, output.second);
        settle();
    }
}

void Machine::sram_edge(int index, std::vector<std::pair<int, Value>> &outputs) {
    const Sram &m = model.srams[index];
    SramState &state = sram[index];
    int chunks = (m.words + 63) / 64;
    auto control = [&](int c) { return read_pin(m.instance, m.control_pin[c], m.control_net[c]); };
    Value bist = control(SramBistEnable);
    Value clock = value_mux(bist, control(SramBistClock), control(SramClock));
    Value old = state.clock_seen;
    state.clock_seen = clock;
    uint64_t rise = old.zero & clock.one;
    uint64_t maybe = (old.zero & unknown(clock)) | (unknown(old) & clock.one);
    uint64_t lanes = (rise | maybe) & live;
    if (!lanes) return;

    // The datasheet forbids an access in the cycle before or after a change of
    // A_BIST_EN, so such an access leaves the macro unknown, as in the scan model.
    Value functional_enable = control(SramEnable);
    uint64_t enabled = ~functional_enable.zero;
    uint64_t switched = unknown(bist) | unknown(state.bist_seen) | (bist.one & state.bist_seen.zero) |
                        (bist.zero & state.bist_seen.one);
    uint64_t broken = lanes & switched & (enabled | state.enabled_seen);
    state.bist_seen = atpg::value_select(lanes, bist, state.bist_seen);
    state.enabled_seen = (state.enabled_seen & ~lanes) | (enabled & lanes);
    if (broken) {
        for (uint64_t left = broken; left; left &= left - 1) {
            int lane = __builtin_ctzll(left);
            uint64_t *row = &state.may_know[size_t(lane) * chunks];
            for (int c = 0; c < chunks; c++)
                for (uint64_t words = row[c]; words; words &= words - 1) {
                    int word = c * 64 + __builtin_ctzll(words);
                    for (int b = 0; b < m.bits; b++) set_lane(state.memory[size_t(word) * m.bits + b], lane, 2);
                }
            std::fill(row, row + chunks, 0);
        }
        for (int b = 0; b < m.bits; b++) {
            state.data_out[b] = atpg::value_select(broken, atpg::value_x(), state.data_out[b]);
            if (m.data_out.net[b] >= 0) outputs.push_back({m.data_out.net[b], state.data_out[b]});
        }
        lanes &= ~broken;
        if (!lanes) return;
    }

    Value enable = value_mux(bist, control(SramBistMemoryEnable), functional_enable);
    uint64_t access = lanes & ~enable.zero;
    if (!access) return;
    Value write = value_mux(bist, control(SramBistWrite), control(SramWrite));
    Value read = value_mux(bist, control(SramBistRead), control(SramRead));
    auto bus = [&](const SramPins &functional, const SramPins &test, std::vector<Value> &values) {
        values.resize(functional.net.size());
        for (size_t i = 0; i < functional.net.size(); i++)
            values[i] = value_mux(bist, read_pin(m.instance, test.pin[i], test.net[i]),
                                  read_pin(m.instance, functional.pin[i], functional.net[i]));
    };
    bus(m.address, m.bist_address, address);
    bus(m.data_in, m.bist_data_in, data);
    bus(m.bit_mask, m.bist_bit_mask, mask);

    // Lanes with a sure edge and known controls and address, done together per word
    uint64_t regular = access & rise & enable.one & ~unknown(write) & ~unknown(read);
    for (const Value &a : address) regular &= ~unknown(a);
    bool changed = false;
    for (uint64_t left = regular; left;) {
        int first = __builtin_ctzll(left);
        uint64_t group = left;
        int word = 0;
        for (int a = 0; a < m.address_bits; a++) {
            bool bit = (address[a].one >> first) & 1;
            group &= bit ? address[a].one : address[a].zero;
            if (bit) word |= 1 << a;
        }
        group &= ((write.one >> first) & 1) ? write.one : write.zero;
        group &= ((read.one >> first) & 1) ? read.one : read.zero;
        left &= ~group;
        bool writes = (write.one & group) != 0;
        bool reads = (read.one & group) != 0;
        if (writes)
            for (uint64_t lanes_written = group; lanes_written; lanes_written &= lanes_written - 1)
                state.may_know[size_t(__builtin_ctzll(lanes_written)) * chunks + word / 64] |= 1ull << (word % 64);
        for (int b = 0; b < m.bits; b++) {
            Value &cell = state.memory[size_t(word) * m.bits + b];
            Value stored = cell;
            if (writes) {
                Value keep = Value{cell.one & mask[b].zero, cell.zero & mask[b].zero};
                Value take = Value{data[b].one & mask[b].one, data[b].zero & mask[b].one};
                Value both = Value{cell.one & data[b].one, cell.zero & data[b].zero};
                stored = Value{keep.one | take.one | both.one, keep.zero | take.zero | both.zero};
                cell = atpg::value_select(group, stored, cell);
            }
            if (reads) state.data_out[b] = atpg::value_select(group, stored, state.data_out[b]);
        }
        changed = changed || reads;
    }

    // Other lanes one at a time. A write that may or may not happen, or whose
    // address is unknown, leaves every word it may touch unknown.
    for (uint64_t left = access & ~regular; left; left &= left - 1) {
        int lane = __builtin_ctzll(left);
        uint64_t bit = 1ull << lane;
        int men = lane_value(enable, lane);
        int wen = lane_value(write, lane);
        int ren = lane_value(read, lane);
        bool sure = (rise & bit) && men == 1;
        int known = 0, value = 0;
        for (int a = 0; a < m.address_bits; a++) {
            int v = lane_value(address[a], lane);
            if (v != 2) {
                known |= 1 << a;
                value |= v << a;
            }
        }
        bool exact = sure && known == (1 << m.address_bits) - 1 && wen != 2;
        uint64_t *row = &state.may_know[size_t(lane) * chunks];

        // Words that the access may touch and that may hold a known bit. A read
        // from an unknown address, or from a word that is all unknown, is unknown.
        bool single = known == (1 << m.address_bits) - 1;
        candidates.clear();
        if (single) {
            if ((row[value / 64] >> (value % 64)) & 1) candidates.push_back(value);
        } else if (wen != 0) {
            for (int c = 0; c < chunks; c++)
                for (uint64_t words = row[c]; words; words &= words - 1) {
                    int word = c * 64 + __builtin_ctzll(words);
                    if ((word & known) == value) candidates.push_back(word);
                }
        }
        std::vector<int> &result = lane_result;
        result.assign(m.bits, single && !candidates.empty() ? -1 : 2);
        for (int word : candidates) {
            bool masked_bits = false;
            for (int b = 0; b < m.bits; b++) {
                Value &cell = state.memory[size_t(word) * m.bits + b];
                int old_bit = lane_value(cell, lane);
                int mask_bit = lane_value(mask[b], lane);
                int new_bit = written(old_bit, lane_value(data[b], lane), mask_bit);
                int seen = wen == 1 ? new_bit : wen == 0 ? old_bit : merge(old_bit, new_bit);
                if (result[b] != 2) result[b] = result[b] < 0 ? seen : merge(result[b], seen);
                if (wen == 0) continue;
                if (exact) set_lane(cell, lane, new_bit);
                else if (mask_bit != 0) set_lane(cell, lane, 2);
                else masked_bits = true;
            }
            if (wen != 0 && !exact && !masked_bits) row[word / 64] &= ~(1ull << (word % 64));
        }
        if (wen != 0 && exact && candidates.empty()) {
            // A sure write into a word that was all unknown
            int word = value;
            for (int b = 0; b < m.bits; b++) {
                Value &cell = state.memory[size_t(word) * m.bits + b];
                set_lane(cell, lane, written(2, lane_value(data[b], lane), lane_value(mask[b], lane)));
            }
            row[word / 64] |= 1ull << (word % 64);
            if (wen == 1 && ren != 0)
                for (int b = 0; b < m.bits; b++) result[b] = lane_value(state.memory[size_t(word) * m.bits + b], lane);
        }
        if (ren != 0) {
            bool read_sure = sure && ren == 1;
            for (int b = 0; b < m.bits; b++) {
                int r = result[b] < 0 ? 2 : result[b];
                int current = lane_value(state.data_out[b], lane);
                set_lane(state.data_out[b], lane, read_sure ? r : merge(current, r));
            }
            changed = true;
        }
    }
    if (changed)
        for (int b = 0; b < m.bits; b++)
            if (m.data_out.net[b] >= 0) outputs.push_back({m.data_out.net[b], state.data_out[b]});
}

void Machine::run(const FunctionalTest &test, int first_period, int end_period, std::vector<LaneResult> &results,
                  bool good_check, std::vector<std::string> *good_errors, uint64_t &unknown_strobes,
                  std::vector<char> *good_unknown) {
    size_t signals = test.signals.size();
    for (int p = first_period; p < end_period && active; p++) {
        const std::string &codes = test.periods[p];
        for (size_t t = 0; t < test.times.size(); t++) {
            bool strobe = false;
            for (size_t s = 0; s < signals; s++) {
                const Signal &signal = test.signals[s];
                char event = signal.waves[(unsigned char)codes[s]][t];
                if (event == EventNone) continue;
                if (signal.input) {
                    set_net(signal.net, atpg::value_const(event == EventUp));
                } else if (event == EventLow || event == EventHigh) {
                    strobe = true;
                }
            }
            settle();
            sequential();
            if (!strobe) continue;
            for (size_t s = 0; s < signals; s++) {
                const Signal &signal = test.signals[s];
                if (signal.input) continue;
                char event = signal.waves[(unsigned char)codes[s]][t];
                if (event != EventLow && event != EventHigh) continue;
                Value v = net[signal.net];
                uint64_t wrong = event == EventLow ? v.one : v.zero;
                uint64_t unsure = unknown(v);
                if (good_check) {
                    if (wrong & 1) {
                        good_errors->push_back("period " + std::to_string(p) + " output " + signal.name + ": expected " +
                                               std::string(1, event) + ", simulated " + (event == EventLow ? "1" : "0"));
                    } else if (unsure & 1) {
                        if (start == Start::Background) {
                            good_errors->push_back("period " + std::to_string(p) + " output " + signal.name + ": expected " +
                                                   std::string(1, event) + ", simulated X");
                        } else {
                            unknown_strobes++;
                            (*good_unknown)[size_t(p) * signals + s] = 1;
                        }
                    }
                    continue;
                }
                if (good_unknown && (*good_unknown)[size_t(p) * signals + s]) continue;
                wrong &= active;
                unsure &= active;
                for (uint64_t bits = unsure; bits; bits &= bits - 1) results[__builtin_ctzll(bits)].possible = true;
                for (uint64_t bits = wrong; bits; bits &= bits - 1) results[__builtin_ctzll(bits)].detected = p;
                active &= ~wrong;
            }
        }
        if (good_check && good_errors->size() >= 20) return;
    }
}

void Machine::copy_lane(int destination, const Machine &source, int source_lane) {
    auto copy = [&](Value &to, const Value &from) { set_lane(to, destination, lane_value(from, source_lane)); };
    for (int n = 0; n < model.nets; n++) copy(net[n], source.net[n]);
    for (size_t f = 0; f < flop_state.size(); f++) {
        copy(flop_state[f], source.flop_state[f]);
        copy(flop_clock_seen[f], source.flop_clock_seen[f]);
    }
    for (size_t l = 0; l < latch.size(); l++) copy(latch[l], source.latch[l]);
    for (size_t s = 0; s < sram.size(); s++) {
        SramState &to = sram[s];
        const SramState &from = source.sram[s];
        if (to.memory.size() != from.memory.size()) {
            to.memory.assign(from.memory.size(), atpg::value_x());
            to.data_out.assign(from.data_out.size(), atpg::value_x());
        }
        for (size_t i = 0; i < to.memory.size(); i++) copy(to.memory[i], from.memory[i]);
        for (size_t i = 0; i < to.data_out.size(); i++) copy(to.data_out[i], from.data_out[i]);
        copy(to.clock_seen, from.clock_seen);
        copy(to.bist_seen, from.bist_seen);
        uint64_t bit = 1ull << destination;
        size_t chunks = from.may_know.size() / 64;
        std::copy(from.may_know.begin() + source_lane * chunks, from.may_know.begin() + (source_lane + 1) * chunks,
                  to.may_know.begin() + destination * chunks);
        to.enabled_seen = (to.enabled_seen & ~bit) | (((from.enabled_seen >> source_lane) & 1) ? bit : 0);
    }
}

}  // namespace grading
