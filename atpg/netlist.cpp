// Readers of the cell library, the flat netlist, the chain list and the layout
#include "atpg.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <functional>
#include <numeric>
#include <sstream>

namespace atpg {

void fail(const std::string &message) { throw std::runtime_error(message); }

static std::string read_file(const std::string &path) {
    std::ifstream stream(path, std::ios::binary);
    if (!stream) fail("cannot read " + path);
    std::stringstream buffer;
    buffer << stream.rdbuf();
    return buffer.str();
}

// Functions and their primes

void Function::build() {
    on_primes.clear();
    off_primes.clear();
    int minterms = 1 << inputs;
    for (int side = 0; side < 2; side++) {
        std::vector<Cube> implicants;
        for (int care = 0; care < minterms; care++) {
            for (int polarity = care;; polarity = (polarity - 1) & care) {
                bool implicant = true;
                for (int m = 0; m < minterms && implicant; m++) {
                    if ((m & care) != polarity) continue;
                    int bit = (table >> m) & 1;
                    if (bit != (side == 0 ? 1 : 0)) implicant = false;
                }
                if (implicant) implicants.push_back(Cube{uint8_t(care), uint8_t(polarity)});
                if (polarity == 0) break;
            }
        }
        std::vector<Cube> primes;
        for (const Cube &cube : implicants) {
            bool prime = true;
            for (const Cube &other : implicants) {
                if (other.care == cube.care) continue;
                if ((other.care & cube.care) == other.care && (cube.polarity & other.care) == other.polarity) {
                    prime = false;
                    break;
                }
            }
            if (prime) primes.push_back(cube);
        }
        (side == 0 ? on_primes : off_primes) = primes;
    }
}

int Function::eval_scalar(const int *input_values) const {
    auto satisfied = [&](const Cube &cube) {
        for (int i = 0; i < inputs; i++) {
            if (!((cube.care >> i) & 1)) continue;
            int want = (cube.polarity >> i) & 1;
            if (input_values[i] != want) return false;
        }
        return true;
    };
    for (const Cube &cube : on_primes)
        if (satisfied(cube)) return 1;
    for (const Cube &cube : off_primes)
        if (satisfied(cube)) return 0;
    return 2;
}

Function function_from_table(int inputs, uint64_t table) {
    Function function;
    function.inputs = inputs;
    uint64_t mask = (inputs == 6) ? ~0ull : ((1ull << (1 << inputs)) - 1);
    function.table = table & mask;
    function.build();
    return function;
}

namespace {

struct ExpressionParser {
    const std::string &text;
    const std::vector<std::string> &names;
    size_t position = 0;
    int minterm = 0;

    ExpressionParser(const std::string &t, const std::vector<std::string> &n) : text(t), names(n) {}

    void skip() {
        while (position < text.size() && std::isspace((unsigned char)text[position])) position++;
    }
    bool at_primary() {
        skip();
        if (position >= text.size()) return false;
        char c = text[position];
        return c == '(' || c == '!' || std::isalnum((unsigned char)c) || c == '_';
    }
    int parse_or() {
        int value = parse_xor();
        for (;;) {
            skip();
            if (position < text.size() && (text[position] == '+' || text[position] == '|')) {
                position++;
                value |= parse_xor();
            } else {
                return value;
            }
        }
    }
    int parse_xor() {
        int value = parse_and();
        for (;;) {
            skip();
            if (position < text.size() && text[position] == '^') {
                position++;
                value ^= parse_and();
            } else {
                return value;
            }
        }
    }
    int parse_and() {
        int value = parse_unary();
        for (;;) {
            skip();
            if (position < text.size() && (text[position] == '*' || text[position] == '&')) {
                position++;
                value &= parse_unary();
            } else if (at_primary()) {
                value &= parse_unary();
            } else {
                return value;
            }
        }
    }
    int parse_unary() {
        skip();
        if (position >= text.size()) fail("function ends early: " + text);
        int value;
        if (text[position] == '!') {
            position++;
            value = !parse_unary();
        } else if (text[position] == '(') {
            position++;
            value = parse_or();
            skip();
            if (position >= text.size() || text[position] != ')') fail("unbalanced function: " + text);
            position++;
        } else {
            size_t start = position;
            while (position < text.size() && (std::isalnum((unsigned char)text[position]) || text[position] == '_'))
                position++;
            std::string name = text.substr(start, position - start);
            if (name == "0" || name == "1") {
                value = name == "1";
            } else {
                auto found = std::find(names.begin(), names.end(), name);
                if (found == names.end()) fail("function names an unknown pin " + name + ": " + text);
                value = (minterm >> (found - names.begin())) & 1;
            }
        }
        skip();
        while (position < text.size() && text[position] == '\'') {
            position++;
            value = !value;
            skip();
        }
        return value;
    }
};

}  // namespace

Function function_from_expression(const std::string &expression, const std::vector<std::string> &input_names) {
    int inputs = int(input_names.size());
    if (inputs > 6) fail("function with more than six inputs: " + expression);
    uint64_t table = 0;
    for (int m = 0; m < (1 << inputs); m++) {
        ExpressionParser parser(expression, input_names);
        parser.minterm = m;
        int value = parser.parse_or();
        parser.skip();
        if (parser.position != expression.size()) fail("cannot parse function: " + expression);
        if (value) table |= 1ull << m;
    }
    return function_from_table(inputs, table);
}

int CellType::pin_index(const std::string &pin) const {
    for (size_t i = 0; i < pins.size(); i++)
        if (pins[i] == pin) return int(i);
    return -1;
}

int Library::find(const std::string &name) const {
    auto found = by_name.find(name);
    return found == by_name.end() ? -1 : found->second;
}

// Liberty

namespace {

struct LibertyLexer {
    std::string text;
    size_t position = 0;

    std::string next() {
        for (;;) {
            while (position < text.size() && (std::isspace((unsigned char)text[position]) || text[position] == '\\'))
                position++;
            if (text.compare(position, 2, "/*") == 0) {
                size_t end = text.find("*/", position + 2);
                position = end == std::string::npos ? text.size() : end + 2;
                continue;
            }
            break;
        }
        if (position >= text.size()) return "";
        char c = text[position];
        if (c == '"') {
            size_t end = text.find('"', position + 1);
            if (end == std::string::npos) fail("Liberty string without end");
            std::string token = text.substr(position, end - position + 1);
            position = end + 1;
            return token;
        }
        if (std::string("(){}:;,").find(c) != std::string::npos) {
            position++;
            return std::string(1, c);
        }
        size_t start = position;
        while (position < text.size() && !std::isspace((unsigned char)text[position]) &&
               std::string("(){}:;,\"").find(text[position]) == std::string::npos)
            position++;
        return text.substr(start, position - start);
    }
};

std::string unquote(const std::string &token) {
    if (token.size() >= 2 && token.front() == '"') return token.substr(1, token.size() - 2);
    return token;
}

struct LibertyPin {
    std::string name;
    std::string direction;
    std::string function;
};

struct LibertyCell {
    std::string name;
    std::vector<LibertyPin> pins;
    bool sequential = false;
    bool three_state = false;
};

bool starts_with(const std::string &text, const std::string &prefix) { return text.compare(0, prefix.size(), prefix) == 0; }

}  // namespace

Library read_liberty(const std::string &path) {
    LibertyLexer lexer;
    lexer.text = read_file(path);
    std::vector<LibertyCell> cells;

    // Group stack: names of the open groups, with the cell and pin being read
    std::vector<std::string> stack;
    LibertyCell *cell = nullptr;
    LibertyPin *pin = nullptr;
    std::string token = lexer.next();
    while (!token.empty()) {
        if (token == "}") {
            if (stack.empty()) fail("Liberty: unbalanced braces in " + path);
            std::string closing = stack.back();
            stack.pop_back();
            if (closing == "pin" && stack.size() >= 1 && stack.back() == "cell") pin = nullptr;
            if (closing == "cell") cell = nullptr;
            token = lexer.next();
            continue;
        }
        if (token == ";") {
            token = lexer.next();
            continue;
        }
        std::string name = token;
        token = lexer.next();
        if (token == ":") {
            std::string value;
            for (token = lexer.next(); token != ";" && token != "}" && !token.empty(); token = lexer.next())
                value += (value.empty() ? "" : " ") + token;
            value = unquote(value);
            if (pin && stack.size() >= 2 && stack.back() == "pin" && stack[stack.size() - 2] == "cell") {
                if (name == "direction") pin->direction = value;
                if (name == "function") pin->function = value;
                if (name == "three_state") cell->three_state = true;
            }
            if (token == ";") token = lexer.next();
            continue;
        }
        if (token != "(") fail("Liberty: unexpected '" + token + "' after " + name + " in " + path);
        std::vector<std::string> arguments;
        for (token = lexer.next(); token != ")"; token = lexer.next()) {
            if (token.empty()) fail("Liberty: file ends inside a group header");
            if (token != ",") arguments.push_back(unquote(token));
        }
        token = lexer.next();
        if (token == "{") {
            if (name == "cell" && !arguments.empty()) {
                cells.push_back(LibertyCell());
                cell = &cells.back();
                cell->name = arguments[0];
            } else if (cell && (name == "ff" || name == "latch" || name == "statetable" || name == "ff_bank")) {
                cell->sequential = true;
            } else if (cell && name == "pin" && !stack.empty() && stack.back() == "cell" && !arguments.empty()) {
                cell->pins.push_back(LibertyPin());
                pin = &cell->pins.back();
                pin->name = arguments[0];
            }
            stack.push_back(name);
            token = lexer.next();
        }
    }

    Library library;
    for (const LibertyCell &source : cells) {
        CellType type;
        type.name = source.name;
        std::vector<std::string> input_names;
        for (const LibertyPin &p : source.pins) {
            if (p.direction != "input" && p.direction != "output") continue;
            if (type.pin_index(p.name) >= 0) continue;
            type.pins.push_back(p.name);
            type.pin_output.push_back(p.direction == "output");
        }
        for (size_t i = 0; i < type.pins.size(); i++) {
            if (type.pin_output[i]) {
                type.output_pins.push_back(int(i));
            } else {
                type.input_pins.push_back(int(i));
                input_names.push_back(type.pins[i]);
            }
        }
        const std::string &n = type.name;
        if (starts_with(n, "sg13g2_sdfrbpq_")) {
            type.kind = CellKind::ScanFlop;
        } else if (n == "sg13g2_slgcp_1") {
            type.kind = CellKind::ClockGate;
        } else if (n == "sg13g2_tiehi" || n == "sg13g2_tielo") {
            type.kind = CellKind::Tie;
            type.tie_value = n == "sg13g2_tiehi" ? 1 : 0;
        } else if (type.output_pins.empty()) {
            type.kind = CellKind::Physical;
        } else if (source.sequential) {
            type.kind = CellKind::Unsupported;
            type.unsupported_reason = "sequential cell outside the scan model";
        } else if (source.three_state) {
            type.kind = CellKind::Unsupported;
            type.unsupported_reason = "three-state cell";
        } else if (type.input_pins.size() > 6) {
            type.kind = CellKind::Unsupported;
            type.unsupported_reason = "more than six inputs";
        } else {
            type.kind = CellKind::Logic;
            for (int output : type.output_pins) {
                std::string function;
                for (const LibertyPin &p : source.pins)
                    if (p.name == type.pins[output] && !p.function.empty()) function = p.function;
                if (function.empty()) {
                    type.kind = CellKind::Unsupported;
                    type.unsupported_reason = "output " + type.pins[output] + " without a function";
                    break;
                }
                type.functions.push_back(function_from_expression(function, input_names));
            }
        }
        library.by_name[type.name] = int(library.types.size());
        library.types.push_back(type);
    }
    if (library.types.empty()) fail("no cells in " + path);
    return library;
}

// Verilog

namespace {

struct Token {
    enum Kind { Identifier, Number, Constant, Symbol, End } kind = End;
    std::string text;
    std::vector<int> bits;   // constant bits, most significant first
};

struct VerilogLexer {
    std::string text;
    size_t position = 0;
    int line = 1;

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
            if (text.compare(position, 2, "/*") == 0) {
                size_t end = text.find("*/", position + 2);
                for (size_t i = position; i < std::min(end, text.size()); i++)
                    if (text[i] == '\n') line++;
                position = end == std::string::npos ? text.size() : end + 2;
                continue;
            }
            if (text.compare(position, 2, "(*") == 0) {
                size_t end = text.find("*)", position + 2);
                position = end == std::string::npos ? text.size() : end + 2;
                continue;
            }
            break;
        }
        Token token;
        if (position >= text.size()) return token;
        char c = text[position];
        if (c == '\\') {
            size_t start = ++position;
            while (position < text.size() && !std::isspace((unsigned char)text[position])) position++;
            token.kind = Token::Identifier;
            token.text = text.substr(start, position - start);
            return token;
        }
        if (std::isalpha((unsigned char)c) || c == '_') {
            size_t start = position;
            while (position < text.size() &&
                   (std::isalnum((unsigned char)text[position]) || text[position] == '_' || text[position] == '$'))
                position++;
            token.kind = Token::Identifier;
            token.text = text.substr(start, position - start);
            return token;
        }
        if (std::isdigit((unsigned char)c) || c == '\'') {
            size_t start = position;
            while (position < text.size() && std::isdigit((unsigned char)text[position])) position++;
            std::string size = text.substr(start, position - start);
            if (position < text.size() && text[position] == '\'') {
                position++;
                char base = char(std::tolower((unsigned char)text[position++]));
                size_t digits_start = position;
                while (position < text.size() && (std::isxdigit((unsigned char)text[position]) ||
                                                  text[position] == '_' || text[position] == 'x' || text[position] == 'z'))
                    position++;
                std::string digits = text.substr(digits_start, position - digits_start);
                digits.erase(std::remove(digits.begin(), digits.end(), '_'), digits.end());
                if (base != 'b' && base != 'h' && base != 'd') fail("unsupported constant base at line " + std::to_string(line));
                unsigned long long number = 0;
                std::vector<int> raw;
                if (base == 'b') {
                    for (char d : digits) {
                        if (d != '0' && d != '1') fail("unsupported constant digit at line " + std::to_string(line));
                        raw.push_back(d - '0');
                    }
                } else {
                    number = std::stoull(digits, nullptr, base == 'h' ? 16 : 10);
                    for (int i = 63; i >= 0; i--) raw.push_back(int((number >> i) & 1));
                }
                int width = size.empty() ? 32 : std::stoi(size);
                token.bits.assign(width, 0);
                for (int i = 0; i < width && i < int(raw.size()); i++)
                    token.bits[width - 1 - i] = raw[raw.size() - 1 - i];
                token.kind = Token::Constant;
                token.text = text.substr(start, position - start);
                return token;
            }
            token.kind = Token::Number;
            token.text = size;
            return token;
        }
        position++;
        token.kind = Token::Symbol;
        token.text = std::string(1, c);
        return token;
    }
};

struct VerilogParser {
    VerilogLexer lexer;
    Token token;
    Library &library;
    Netlist netlist;
    std::unordered_map<std::string, int> net_by_name;
    std::unordered_map<std::string, std::pair<int, int>> ranges;   // declared bus ranges
    std::vector<int> alias;                                         // union of nets joined by assign

    explicit VerilogParser(Library &l) : library(l) {}

    [[noreturn]] void error(const std::string &message) {
        fail("netlist line " + std::to_string(lexer.line) + ": " + message);
    }
    void advance() { token = lexer.next(); }
    void expect(const std::string &symbol) {
        if (token.text != symbol) error("expected '" + symbol + "', found '" + token.text + "'");
        advance();
    }
    std::string identifier() {
        if (token.kind != Token::Identifier) error("expected a name, found '" + token.text + "'");
        std::string text = token.text;
        advance();
        return text;
    }
    int number() {
        if (token.kind != Token::Number) error("expected a number, found '" + token.text + "'");
        int value = std::stoi(token.text);
        advance();
        return value;
    }
    int net(const std::string &name) {
        auto found = net_by_name.find(name);
        if (found != net_by_name.end()) return found->second;
        int id = int(netlist.net_names.size());
        netlist.net_names.push_back(name);
        alias.push_back(id);
        net_by_name[name] = id;
        return id;
    }
    int root(int id) {
        while (alias[id] != id) id = alias[id] = alias[alias[id]];
        return id;
    }
    static std::string bit_name(const std::string &name, int bit) { return name + "[" + std::to_string(bit) + "]"; }

    std::vector<int> bits_of(const std::string &name) {
        auto range = ranges.find(name);
        std::vector<int> bits;
        if (range == ranges.end()) {
            bits.push_back(net(name));
            return bits;
        }
        int msb = range->second.first, lsb = range->second.second;
        int step = msb >= lsb ? -1 : 1;
        for (int i = msb;; i += step) {
            bits.push_back(net(bit_name(name, i)));
            if (i == lsb) break;
        }
        return bits;
    }

    std::vector<int> expression() {
        std::vector<int> bits;
        if (token.text == "{") {
            advance();
            for (;;) {
                std::vector<int> part = expression();
                bits.insert(bits.end(), part.begin(), part.end());
                if (token.text == ",") {
                    advance();
                    continue;
                }
                expect("}");
                return bits;
            }
        }
        if (token.kind == Token::Constant) {
            for (int b : token.bits) {
                int &constant = netlist.const_net[b];
                if (constant < 0) constant = net(b ? "1'b1" : "1'b0");
                bits.push_back(constant);
            }
            advance();
            return bits;
        }
        std::string name = identifier();
        if (token.text == "[") {
            advance();
            int msb = number();
            int lsb = msb;
            if (token.text == ":") {
                advance();
                lsb = number();
            }
            expect("]");
            int step = msb >= lsb ? -1 : 1;
            for (int i = msb;; i += step) {
                bits.push_back(net(bit_name(name, i)));
                if (i == lsb) break;
            }
            return bits;
        }
        return bits_of(name);
    }

    void declaration(const std::string &kind) {
        std::pair<int, int> range{-1, -1};
        bool bus = false;
        if (token.text == "wire" || token.text == "reg") advance();
        if (token.text == "[") {
            advance();
            range.first = number();
            expect(":");
            range.second = number();
            expect("]");
            bus = true;
        }
        for (;;) {
            std::string name = identifier();
            if (bus) ranges[name] = range;
            std::vector<int> bits = bits_of(name);
            if (kind == "input" || kind == "output") {
                if (bus) {
                    int low = std::min(range.first, range.second), high = std::max(range.first, range.second);
                    for (int i = low; i <= high; i++) netlist.ports.push_back(Port{bit_name(name, i), kind == "input", net(bit_name(name, i))});
                } else {
                    netlist.ports.push_back(Port{name, kind == "input", bits[0]});
                }
            } else if (kind == "inout") {
                error("inout port " + name + " is not supported");
            }
            if (token.text == ",") {
                advance();
                continue;
            }
            expect(";");
            return;
        }
    }

    int type_for(const std::string &name) {
        int type = library.find(name);
        if (type >= 0) return type;
        CellType created;
        created.name = name;
        if (starts_with(name, "sg13g2_IOPadIn")) {
            created.kind = CellKind::PadInput;
            created.pins = {"pad", "p2c"};
            created.pin_output = {false, true};
        } else if (starts_with(name, "sg13g2_IOPadOut")) {
            created.kind = CellKind::PadOutput;
            created.pins = {"c2p", "pad"};
            created.pin_output = {false, true};
        } else if (starts_with(name, "sg13g2_IOPad") || starts_with(name, "sg13g2_Corner") || starts_with(name, "sg13g2_Filler")) {
            created.kind = CellKind::PadOther;
        } else if (starts_with(name, "RM_IHPSG13_")) {
            created.kind = CellKind::Sram;
        } else {
            error("unknown cell " + name + ": not in the Liberty library and not a pad or SRAM macro");
        }
        library.by_name[name] = int(library.types.size());
        library.types.push_back(created);
        return int(library.types.size()) - 1;
    }

    void instance(const std::string &type_name) {
        int type = type_for(type_name);
        Instance inst;
        inst.name = identifier();
        inst.type = type;
        inst.pin_net.assign(library.types[type].pins.size(), -1);
        expect("(");
        while (token.text != ")") {
            expect(".");
            std::string pin = identifier();
            expect("(");
            std::vector<int> bits;
            if (token.text != ")") bits = expression();
            expect(")");
            CellType &cell = library.types[type];
            if (cell.kind == CellKind::Sram || cell.kind == CellKind::PadOther) {
                for (size_t i = 0; i < bits.size(); i++) {
                    std::string pin_bit = bits.size() == 1 ? pin : bit_name(pin, int(bits.size() - 1 - i));
                    int index = cell.pin_index(pin_bit);
                    if (index < 0) {
                        index = int(cell.pins.size());
                        cell.pins.push_back(pin_bit);
                        cell.pin_output.push_back(cell.kind == CellKind::Sram && pin == "A_DOUT");
                        for (Instance &other : netlist.instances)
                            if (other.type == type) other.pin_net.push_back(-1);
                        inst.pin_net.push_back(-1);
                    }
                    inst.pin_net[index] = bits[i];
                }
            } else {
                int index = cell.pin_index(pin);
                if (index < 0) error("cell " + type_name + " has no pin " + pin);
                if (bits.size() > 1) error("pin " + pin + " of " + inst.name + " connects " + std::to_string(bits.size()) + " bits");
                if (!bits.empty()) inst.pin_net[index] = bits[0];
            }
            if (token.text == ",") advance();
        }
        expect(")");
        expect(";");
        if (netlist.instance_by_name.count(inst.name)) error("instance " + inst.name + " appears twice");
        netlist.instance_by_name[inst.name] = int(netlist.instances.size());
        netlist.instances.push_back(inst);
    }

    void parse() {
        advance();
        while (token.kind != Token::End && token.text != "module") advance();
        expect("module");
        netlist.top = identifier();
        if (token.text == "(") {
            while (token.text != ")" && token.kind != Token::End) advance();
            expect(")");
        }
        expect(";");
        while (token.kind != Token::End && token.text != "endmodule") {
            std::string word = identifier();
            if (word == "input" || word == "output" || word == "inout" || word == "wire" || word == "reg") {
                declaration(word);
            } else if (word == "assign") {
                std::vector<int> left = expression();
                expect("=");
                std::vector<int> right = expression();
                expect(";");
                if (left.size() != right.size()) error("assign with different widths");
                for (size_t i = 0; i < left.size(); i++) {
                    int a = root(left[i]), b = root(right[i]);
                    if (a == b) continue;
                    // Keep constants and ports as the representative name
                    if (b == netlist.const_net[0] || b == netlist.const_net[1]) std::swap(a, b);
                    alias[b] = a;
                }
            } else {
                instance(word);
            }
        }
        if (token.text != "endmodule") error("missing endmodule");

        // Join aliased nets and renumber
        std::vector<int> new_id(alias.size(), -1);
        std::vector<std::string> names;
        for (size_t i = 0; i < alias.size(); i++) {
            int r = root(int(i));
            if (new_id[r] < 0) {
                new_id[r] = int(names.size());
                names.push_back(netlist.net_names[r]);
            }
        }
        for (size_t i = 0; i < alias.size(); i++) new_id[i] = new_id[root(int(i))];
        netlist.net_names = names;
        for (Port &port : netlist.ports) port.net = new_id[port.net];
        for (Instance &inst : netlist.instances)
            for (int &n : inst.pin_net)
                if (n >= 0) n = new_id[n];
        for (int &c : netlist.const_net)
            if (c >= 0) c = new_id[c];
    }
};

}  // namespace

Netlist read_verilog(const std::string &path, Library &library) {
    VerilogParser parser(library);
    parser.lexer.text = read_file(path);
    parser.parse();
    return parser.netlist;
}

std::vector<ChainCell> read_chains(const std::string &path) {
    std::ifstream stream(path);
    if (!stream) fail("cannot read chain list " + path);
    std::vector<ChainCell> cells;
    std::string line;
    int number = 0;
    while (std::getline(stream, line)) {
        number++;
        size_t first = line.find_first_not_of(" \t\r");
        if (first == std::string::npos || line[first] == '#') continue;
        std::istringstream fields(line);
        ChainCell cell;
        std::string edge, rest;
        if (!(fields >> cell.chain >> cell.position >> cell.name >> edge) || (fields >> rest))
            fail("chain list line " + std::to_string(number) + " is not 'chain position flop edge'");
        if (edge != "rise" && edge != "fall") fail("chain list line " + std::to_string(number) + ": edge must be rise or fall");
        cell.falling = edge == "fall";
        cells.push_back(cell);
    }
    if (cells.empty()) fail("no cells in chain list " + path);
    return cells;
}

std::map<std::string, int> physical_cells_from_def(const std::string &path, const Netlist &netlist) {
    std::ifstream stream(path);
    if (!stream) fail("cannot read layout " + path);
    std::map<std::string, int> counts;
    std::string line;
    bool inside = false;
    bool seen = false;
    while (std::getline(stream, line)) {
        std::istringstream fields(line);
        std::string first;
        fields >> first;
        if (!inside) {
            if (first == "COMPONENTS") inside = seen = true;
            continue;
        }
        if (first == "END") break;
        if (first != "-") continue;
        std::string name, master;
        fields >> name >> master;
        name.erase(std::remove(name.begin(), name.end(), '\\'), name.end());
        if (!netlist.instance_by_name.count(name)) counts[master]++;
    }
    if (!seen) fail("no COMPONENTS section in " + path);
    return counts;
}

}  // namespace atpg
