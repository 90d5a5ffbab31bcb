// Results of a run and the files written from them
#pragma once

#include "circuit.h"

#include <map>

namespace atpg {

struct Response {
    std::string outputs;               // L, H or X per strobed output
    std::string unload;                // 0, 1 or X per flop, after the capture
};

inline const char *idle_enable_note = "the scan cell's data and scan data pins are on one net, so its scan enable has no effect";

struct Run {
    std::vector<Pattern> patterns;
    std::vector<Response> responses;
    ShiftResult chain_test;
    int shift_candidates = 0;
    int idle_enable_faults = 0;
    int recheck_candidates = 0;
    int recheck_collapsed = 0;
    std::map<std::string, long long> recheck_detected;   // uncollapsed, by former class
    int random_tried = 0;
    int reset_found = 0;
    int searched = 0;
    long long backtracks_total = 0;
    int unconfirmed = 0;
    int generated = 0;
    int contradicted = 0;
    int lost = 0;
    int boundary_chain = -1;
    int boundary_position = -1;
    bool boundary_known = false;
    std::map<std::string, int> physical;
    uint64_t seed = 1;
    int threads = 1;
    int backtrack_limit = 0;
    std::string reset_note;
    std::vector<std::pair<std::string, double>> times;

    // Multi-pulse phase
    bool multi_run = false;
    int multi_first = 0;               // number of the first multi-pulse pattern
    int multi_targets = 0;
    int multi_searched = 0;
    int multi_found = 0;
    int multi_untestable = 0;
    int multi_aborted = 0;
    int multi_refused = 0;
    int multi_generated = 0;
    long long multi_backtracks = 0;
    int multi_detected = 0;            // collapsed faults
    long long multi_detected_members = 0;
    std::map<std::string, long long> multi_detected_by_class;   // uncollapsed, by former class
    int multi_lost = 0;
    std::vector<std::string> sram_names;
    std::vector<int> sram_latency;
    std::map<std::string, long long> au_pins_before;
};

std::map<std::string, long long> au_by_sram_pin(const Circuit &circuit);
void multi_pulse_phase(Circuit &circuit, Run &run, uint64_t seed, int threads, int backtrack_limit);

void write_outputs(const Circuit &circuit, Run &run, const std::string &directory, const std::string &netlist_path,
                   double elapsed);
std::string scan_in_string(const Circuit &circuit, const Chain &chain, const Pattern *pattern);
std::string scan_out_string(const Circuit &circuit, const Chain &chain, const Response &response);
void simulate_listing(const Circuit &circuit, const std::string &pattern_file, const std::string &directory);
bool check_expectations(const Circuit &circuit, const std::string &path);

}  // namespace atpg
