// Reader of the functional test's STIL file
#include "grading.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace grading {

namespace {

struct Token {
    enum Kind { Word, String, Quoted, Annotation, Symbol, End } kind = End;
    std::string text;
    int line = 0;
};

struct Lexer {
    std::string text;
    size_t position = 0;
    int line = 1;
    std::string path;

    [[noreturn]] void error(const std::string &message) { fail(path + " line " + std::to_string(line) + ": " + message); }

    Token next() {
        for (;;) {
            while (position < text.size() && std::isspace((unsigned char)text[position])) {
                if (text[position] == '\n') line++;
                position++;
            }
            if (text.compare(position, 2, "//") == 0) {
                while (position < text.size() && text[position] != '\n') position++;
                continue;
            }
            break;
        }
        Token token;
        token.line = line;
        if (position >= text.size()) return token;
        char c = text[position];
        if (text.compare(position, 2, "{*") == 0) {
            size_t end = text.find("*}", position + 2);
            if (end == std::string::npos) error("annotation without end");
            token.kind = Token::Annotation;
            token.text = text.substr(position + 2, end - position - 2);
            line += int(std::count(token.text.begin(), token.text.end(), '\n'));
            position = end + 2;
            return token;
        }
        if (c == '"' || c == '\'') {
            size_t end = text.find(c, position + 1);
            if (end == std::string::npos) error("string without end");
            token.kind = c == '"' ? Token::String : Token::Quoted;
            token.text = text.substr(position + 1, end - position - 1);
            if (token.text.find('\n') != std::string::npos) error("string across lines");
            position = end + 1;
            return token;
        }
        if (std::string("{};=+").find(c) != std::string::npos) {
            token.kind = Token::Symbol;
            token.text = std::string(1, c);
            position++;
            return token;
        }
        size_t start = position;
        while (position < text.size() && !std::isspace((unsigned char)text[position]) &&
               std::string("{};=+\"'").find(text[position]) == std::string::npos)
            position++;
        token.kind = Token::Word;
        token.text = text.substr(start, position - start);
        return token;
    }
};

struct Parser {
    Lexer lexer;
    Token token;

    void advance() { token = lexer.next(); }
    [[noreturn]] void error(const std::string &message) {
        lexer.line = token.line;
        lexer.error(message + (token.kind == Token::End ? " (at the end of the file)" : ", found '" + token.text + "'"));
    }
    void expect(const std::string &symbol) {
        if (token.kind == Token::String || token.kind == Token::Quoted || token.text != symbol)
            error("expected '" + symbol + "'");
        advance();
    }
    std::string word() {
        if (token.kind != Token::Word) error("expected a word");
        std::string text = token.text;
        advance();
        return text;
    }
    std::string string() {
        if (token.kind != Token::String) error("expected a quoted name");
        std::string text = token.text;
        advance();
        return text;
    }
    std::string quoted() {
        if (token.kind != Token::Quoted) error("expected a value in single quotes");
        std::string text = token.text;
        advance();
        return text;
    }
    bool at(const std::string &text) const {
        return (token.kind == Token::Word || token.kind == Token::Symbol) && token.text == text;
    }
};

// '40ns' or '12.5ns' in picoseconds
int time_ps(const std::string &text, Parser &parser) {
    if (text.size() < 3 || text.compare(text.size() - 2, 2, "ns") != 0) parser.error("time must be given in ns");
    std::string number = text.substr(0, text.size() - 2);
    size_t used = 0;
    double value = 0;
    try {
        value = std::stod(number, &used);
    } catch (...) {
        used = 0;
    }
    if (used != number.size() || value < 0) parser.error("bad time '" + text + "'");
    return int(value * 1000 + 0.5);
}

}  // namespace

FunctionalTest read_functional_stil(const std::string &path, const Model &model) {
    std::ifstream stream(path, std::ios::binary);
    if (!stream) fail("cannot read functional test " + path);
    std::stringstream buffer;
    buffer << stream.rdbuf();

    Parser parser;
    parser.lexer.text = buffer.str();
    parser.lexer.path = path;
    parser.advance();

    FunctionalTest test;
    test.path = path;
    std::map<std::string, int> signal_index;
    std::map<std::string, std::vector<int>> groups;
    std::string table_name;
    int period_ps = -1;
    // Wave definitions, kept until every time of the table is known
    struct Definition {
        int signal;
        char code;
        std::vector<std::pair<int, char>> events;
    };
    std::vector<Definition> definitions;
    std::string pattern_name;
    std::string burst_list;

    parser.expect("STIL");
    if (parser.word() != "1.0") parser.error("only STIL 1.0 is read");
    parser.expect(";");

    auto references = [&](const std::string &name) -> std::vector<int> {
        auto group = groups.find(name);
        if (group != groups.end()) return group->second;
        auto signal = signal_index.find(name);
        if (signal == signal_index.end()) parser.error("unknown signal or group " + name);
        return {signal->second};
    };

    bool seen_pattern = false;
    while (parser.token.kind != Token::End) {
        std::string block = parser.word();
        if (block == "Header") {
            parser.expect("{");
            while (!parser.at("}")) {
                std::string key = parser.word();
                if (key != "Title" && key != "Source" && key != "Date") parser.error("unexpected Header entry " + key);
                parser.string();
                parser.expect(";");
            }
            parser.expect("}");
        } else if (block == "Signals") {
            if (!test.signals.empty()) parser.error("second Signals block");
            parser.expect("{");
            while (!parser.at("}")) {
                Signal signal;
                signal.name = parser.string();
                std::string direction = parser.word();
                if (direction != "In" && direction != "Out") parser.error("signal direction must be In or Out");
                signal.input = direction == "In";
                parser.expect(";");
                if (signal_index.count(signal.name)) parser.error("signal " + signal.name + " given twice");
                signal_index[signal.name] = int(test.signals.size());
                test.signals.push_back(signal);
            }
            parser.expect("}");
        } else if (block == "SignalGroups") {
            parser.expect("{");
            while (!parser.at("}")) {
                std::string name = parser.string();
                parser.expect("=");
                std::string expression = parser.quoted();
                parser.expect(";");
                std::vector<int> members;
                bool want_name = true;
                for (size_t i = 0; i < expression.size();) {
                    char c = expression[i];
                    if (std::isspace((unsigned char)c)) {
                        i++;
                    } else if (c == '"' && want_name) {
                        size_t end = expression.find('"', i + 1);
                        if (end == std::string::npos) parser.error("group " + name + ": name without end");
                        std::string member = expression.substr(i + 1, end - i - 1);
                        auto found = signal_index.find(member);
                        if (found == signal_index.end()) parser.error("group " + name + " names unknown signal " + member);
                        members.push_back(found->second);
                        i = end + 1;
                        want_name = false;
                    } else if (c == '+' && !want_name) {
                        i++;
                        want_name = true;
                    } else {
                        parser.error("group " + name + ": cannot read '" + expression + "'");
                    }
                }
                if (want_name || members.empty()) parser.error("group " + name + " is incomplete");
                if (groups.count(name) || signal_index.count(name)) parser.error("group name " + name + " used twice");
                groups[name] = members;
            }
            parser.expect("}");
        } else if (block == "Timing") {
            parser.expect("{");
            parser.expect("WaveformTable");
            table_name = parser.string();
            parser.expect("{");
            parser.expect("Period");
            period_ps = time_ps(parser.quoted(), parser);
            parser.expect(";");
            parser.expect("Waveforms");
            parser.expect("{");
            while (!parser.at("}")) {
                std::vector<int> targets = references(parser.string());
                parser.expect("{");
                while (!parser.at("}")) {
                    std::string codes = parser.word();
                    parser.expect("{");
                    std::vector<std::vector<std::pair<int, char>>> events(codes.size());
                    while (!parser.at("}")) {
                        int time = time_ps(parser.quoted(), parser);
                        if (time >= period_ps) parser.error("event time beyond the period");
                        std::string list = parser.word();
                        parser.expect(";");
                        std::vector<char> letters;
                        for (size_t i = 0; i < list.size(); i += 2) {
                            if (i + 1 < list.size() && list[i + 1] != '/') parser.error("cannot read events " + list);
                            letters.push_back(list[i]);
                        }
                        if (letters.size() != 1 && letters.size() != codes.size())
                            parser.error("events " + list + " do not match wave codes " + codes);
                        for (size_t k = 0; k < codes.size(); k++)
                            events[k].push_back({time, letters.size() == 1 ? letters[0] : letters[k]});
                    }
                    parser.expect("}");
                    for (size_t k = 0; k < codes.size(); k++)
                        for (int signal : targets) definitions.push_back(Definition{signal, codes[k], events[k]});
                }
                parser.expect("}");
            }
            parser.expect("}");
            parser.expect("}");
            parser.expect("}");
        } else if (block == "PatternBurst") {
            parser.string();
            parser.expect("{");
            parser.expect("PatList");
            parser.expect("{");
            burst_list = parser.string();
            parser.expect(";");
            parser.expect("}");
            parser.expect("}");
        } else if (block == "PatternExec") {
            parser.expect("{");
            parser.expect("PatternBurst");
            parser.string();
            parser.expect(";");
            parser.expect("}");
        } else if (block == "Pattern") {
            if (seen_pattern) parser.error("second Pattern block");
            seen_pattern = true;
            pattern_name = parser.string();
            if (test.signals.empty() || table_name.empty()) parser.error("Pattern before Signals or Timing");

            // Times and wave tables
            std::set<int> times;
            for (const Definition &d : definitions)
                for (const auto &event : d.events) times.insert(event.first);
            test.times.assign(times.begin(), times.end());
            for (Signal &signal : test.signals) signal.waves.assign(128, std::string());
            std::set<int> strobe_times, drive_times;
            for (const Definition &d : definitions) {
                Signal &signal = test.signals[d.signal];
                std::string &wave = signal.waves[(unsigned char)d.code];
                if ((unsigned char)d.code >= 128) parser.error("wave code outside ASCII");
                if (!wave.empty()) parser.error("wave code " + std::string(1, d.code) + " of " + signal.name + " defined twice");
                wave.assign(test.times.size(), char(EventNone));
                for (const auto &event : d.events) {
                    size_t t = std::lower_bound(test.times.begin(), test.times.end(), event.first) - test.times.begin();
                    if (wave[t] != EventNone) parser.error("two events at one time for " + signal.name);
                    char e = event.second;
                    bool allowed = signal.input ? (e == 'D' || e == 'U') : (e == 'X' || e == 'L' || e == 'H');
                    if (!allowed) parser.error("event " + std::string(1, e) + " not read for " + signal.name);
                    wave[t] = e;
                    if (e == 'L' || e == 'H') strobe_times.insert(event.first);
                    if (signal.input) drive_times.insert(event.first);
                }
            }
            if (strobe_times.size() != 1) parser.error("the outputs must have exactly one strobe time");
            test.strobe_time = *strobe_times.begin();
            if (drive_times.count(test.strobe_time)) parser.error("an input changes at the strobe time");

            parser.expect("{");
            parser.expect("W");
            if (parser.string() != table_name) parser.error("Pattern uses an unknown waveform table");
            parser.expect(";");
            size_t count = test.signals.size();
            while (!parser.at("}")) {
                if (parser.at("Ann")) {
                    parser.advance();
                    if (parser.token.kind != Token::Annotation) parser.error("expected an annotation");
                    parser.advance();
                    continue;
                }
                parser.expect("V");
                parser.expect("{");
                std::string codes(count, '\0');
                while (!parser.at("}")) {
                    std::string name = parser.string();
                    std::vector<int> targets = references(name);
                    parser.expect("=");
                    std::string values = parser.word();
                    parser.expect(";");
                    if (values.size() != targets.size())
                        parser.error(name + " has " + std::to_string(targets.size()) + " signals but " +
                                     std::to_string(values.size()) + " values");
                    for (size_t k = 0; k < targets.size(); k++) {
                        const Signal &signal = test.signals[targets[k]];
                        unsigned char code = (unsigned char)values[k];
                        if (code >= 128 || signal.waves[code].empty())
                            parser.error("wave code " + std::string(1, values[k]) + " undefined for " + signal.name);
                        if (codes[targets[k]] != '\0') parser.error("signal " + signal.name + " given twice in one V");
                        codes[targets[k]] = values[k];
                    }
                }
                parser.expect("}");
                for (size_t s = 0; s < count; s++)
                    if (codes[s] == '\0') parser.error("signal " + test.signals[s].name + " not given in a V");
                test.periods.push_back(codes);
            }
            parser.expect("}");
        } else {
            parser.error("unexpected block " + block);
        }
    }
    if (!seen_pattern || test.periods.empty()) fail(path + ": no functional vectors");
    if (burst_list != pattern_name) fail(path + ": the pattern burst does not list pattern " + pattern_name);
    if (period_ps != 40000) fail(path + ": the period must be 40ns");

    // Signals against the netlist's ports
    if (test.signals.size() != model.netlist.ports.size())
        fail(path + ": " + std::to_string(test.signals.size()) + " signals, the netlist has " +
             std::to_string(model.netlist.ports.size()) + " ports");
    for (size_t s = 0; s < test.signals.size(); s++) {
        Signal &signal = test.signals[s];
        const atpg::Port &port = model.netlist.ports[s];
        if (port.name != signal.name || port.input != signal.input)
            fail(path + ": signal " + std::to_string(s) + " is " + signal.name + ", the netlist's port is " + port.name);
        signal.net = port.net;
    }
    return test;
}

}  // namespace grading
