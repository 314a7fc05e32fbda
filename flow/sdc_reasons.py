#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_reasons.py : source reasons beside a written SDC's exceptions
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

PATH_EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay"}
EXCEPTIONS = PATH_EXCEPTIONS | {
    "set_clock_groups", "set_case_analysis", "set_disable_timing", "set_logic_zero", "set_logic_one",
    "set_logic_dc", "set_clock_sense", "set_sense", "set_data_check", "set_max_time_borrow",
    "set_disable_inferred_clock_gating", "create_generated_clock", "create_clock",
}
OBJECT_COMMANDS = {
    "get_ports": "object", "get_pins": "object", "get_cells": "object", "get_nets": "object",
    "get_clocks": "clock", "get_lib_cells": "lib", "get_lib_pins": "lib",
    "all_inputs": "object", "all_outputs": "object", "all_registers": "object", "all_clocks": "clock",
}
FROM_TO = re.compile(r"^-(rise_|fall_)?(from|to|through)$")


class SdcError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tcl reading
# ----------------------------------------------------------------------------

class Command:
    def __init__(self, words, path, line, first, last, reason):
        self.words = words
        self.path = path
        self.line = line
        self.first = first
        self.last = last
        self.reason = reason


def closing(text, at, opening, close):
    depth = 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            at += 2
            continue
        if char == opening:
            depth += 1
        elif char == close:
            depth -= 1
            if depth == 0:
                return at
        at += 1
    raise SdcError(f"no closing {close}")


def quote_end(text, at):
    at += 1
    while at < len(text):
        if text[at] == "\\":
            at += 2
            continue
        if text[at] == "[":
            at = closing(text, at, "[", "]") + 1
            continue
        if text[at] == '"':
            return at
        at += 1
    raise SdcError("no closing quote")


def commands(text, path):
    """Split a script into commands, each with the comment lines right above it."""
    result = []
    at = 0
    comment = []
    comment_end = -1
    line = 1
    while at < len(text):
        char = text[at]
        if char in " \t;":
            at += 1
            continue
        if char == "\\" and text[at + 1:at + 2] == "\n":
            at += 2
            line += 1
            continue
        if char == "\n":
            if comment_end >= 0 and comment_end < line - 1:
                comment = []
            line += 1
            at += 1
            continue
        if char == "#":
            end = text.find("\n", at)
            end = len(text) if end < 0 else end
            if comment_end != line - 1:
                comment = []
            comment.append(text[at + 1:end].strip())
            comment_end = line
            at = end
            continue

        first = line
        words = []
        while at < len(text) and text[at] not in "\n;":
            char = text[at]
            if char in " \t":
                at += 1
                continue
            if char == "\\" and text[at + 1:at + 2] == "\n":
                at += 2
                line += 1
                continue
            start = at
            if char == "{":
                at = closing(text, at, "{", "}") + 1
            elif char == '"':
                at = quote_end(text, at) + 1
            else:
                while at < len(text) and text[at] not in " \t\n;":
                    if text[at] == "[":
                        at = closing(text, at, "[", "]") + 1
                    elif text[at:at + 2] == "\\\n":
                        break
                    elif text[at] == "\\":
                        at += 2
                    else:
                        at += 1
            word = text[start:at]
            line += word.count("\n")
            words.append(word)

        reason = [part for part in comment if part] if comment_end == first - 1 else []
        trailing = re.match(r"\s*;\s*#(.*)", text[at:text.find("\n", at) if "\n" in text[at:] else len(text)])
        if trailing:
            reason = reason + [trailing.group(1).strip()]
            at = text.find("\n", at) if "\n" in text[at:] else len(text)
        if words:
            result.append(Command(words, path, first, first, line, reason))
        comment = []
        comment_end = -1
    return result


def tcl_list(text):
    items = []
    at = 0
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        start = at
        if text[at] == "{":
            at = closing(text, at, "{", "}") + 1
        elif text[at] == '"':
            at = quote_end(text, at) + 1
        else:
            while at < len(text) and not text[at].isspace():
                at += 1
        items.append(unbrace(text[start:at]))
    return items


def unbrace(word):
    if len(word) >= 2 and word[0] == "{" and word[-1] == "}":
        return word[1:-1]
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

class Objects:
    """Design objects named by patterns, as a get_* command gives them."""

    def __init__(self, kind, patterns):
        self.kind = kind
        self.patterns = patterns

    def __str__(self):
        return " ".join(self.patterns)


class Opaque:
    """A value that this reader does not compute."""

    def __init__(self, text):
        self.text = text

    def __str__(self):
        return self.text


def flatten(value):
    if isinstance(value, Objects):
        return [value]
    if isinstance(value, list):
        return [item for part in value for item in flatten(part)]
    if isinstance(value, Opaque):
        return [value]
    return [Objects("object", [item]) for item in tcl_list(str(value))]


def glob(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                         for char in pattern.replace("\\", ""))
    return re.fullmatch(expression, name) is not None


def number(value):
    try:
        return float(str(value))
    except ValueError:
        return None


# ----------------------------------------------------------------------------
# Source constraints
# ----------------------------------------------------------------------------

class Reader:
    """Follows the source constraints of one mode far enough to know their exceptions."""

    def __init__(self, root):
        self.root = root
        self.variables = {}
        self.scripts = []
        self.exceptions = []

    def source(self, path):
        path = os.path.normpath(path)
        if not os.path.isfile(path):
            raise SdcError(f"no source constraints {path}")
        with open(path) as handle:
            text = handle.read()
        self.scripts.append(path)
        try:
            self.run(commands(text, path))
        finally:
            self.scripts.pop()

    def run(self, script):
        for command in script:
            self.command(command)

    def body(self, word, template):
        script = commands(unbrace(word), template.path)
        for command in script:
            command.line += template.line - 1
            command.path = template.path
        self.run(script)

    def command(self, command):
        words = command.words
        name = self.word(words[0], command)
        if name in EXCEPTIONS:
            args = [self.word(word, command) for word in words[1:]]
            self.exceptions.append((command, name, args))
            return ""
        if name == "switch":
            return self.switch(command)
        if name == "if":
            return self.branch(command)
        if name in ("foreach", "while", "for", "proc"):
            if any(re.search(r"\b" + exception + r"\b", " ".join(words)) for exception in EXCEPTIONS):
                raise SdcError(f"{command.path}:{command.line}: exceptions inside '{name}' are not followed")
            return ""
        return self.call(name, [self.word(word, command) for word in words[1:]], command)

    def call(self, name, args, command):
        if name == "set":
            if len(args) == 2:
                self.variables[str(args[0])] = args[1]
            return self.variables.get(str(args[0]), Opaque(""))
        if name == "source":
            path = os.path.abspath(str(args[-1]))
            # Helper libraries outside the project define procedures, not constraints
            if os.path.commonpath([path, self.root]) == self.root:
                self.source(path)
            return ""
        if name == "file" and args and args[0] == "join":
            return os.path.join(*[str(arg) for arg in args[1:]])
        if name == "file" and args and args[0] == "dirname":
            return os.path.dirname(str(args[1]))
        if name == "info" and args and args[0] == "script":
            return self.scripts[-1]
        if name == "list":
            return list(args)
        if name == "expr":
            text = " ".join(str(arg) for arg in args)
            if re.fullmatch(r"[0-9.eE+\-*/() ]+", text):
                return repr(eval(text))
            return Opaque(text)
        if name in OBJECT_COMMANDS:
            patterns = []
            at = 0
            while at < len(args):
                arg = str(args[at])
                if arg in ("-filter", "-of_objects", "-hsc"):
                    at += 2
                    continue
                if not arg.startswith("-"):
                    patterns.extend(tcl_list(arg) if not isinstance(args[at], Objects) else args[at].patterns)
                at += 1
            return Objects(OBJECT_COMMANDS[name], patterns or ["*"])
        return Opaque(name)

    def switch(self, command):
        words = command.words[1:]
        while words and words[0].startswith("-") and words[0] != "--":
            words = words[1:]
        value = str(self.word(words[0], command))
        cases = tcl_list(unbrace(words[1])) if len(words) == 2 else [unbrace(word) for word in words[1:]]
        for at in range(0, len(cases), 2):
            if cases[at] in (value, "default"):
                at_body = at + 1
                while cases[at_body] == "-":
                    at_body += 2
                self.body("{" + cases[at_body] + "}", command)
                return ""
        return ""

    def branch(self, command):
        words = command.words[1:]
        while words:
            condition = words[0]
            words = words[1:]
            if words and words[0] == "then":
                words = words[1:]
            if self.condition(unbrace(condition), command):
                self.body(words[0], command)
                return ""
            words = words[1:]
            if not words:
                return ""
            if words[0] == "elseif":
                words = words[1:]
                continue
            if words[0] == "else":
                self.body(words[1], command)
            return ""
        return ""

    def condition(self, text, command):
        text = text.strip()
        match = re.fullmatch(r"(\S+)\s+(in|ni)\s+(\{.*\}|\S+)", text)
        if match:
            value = str(self.word(match.group(1), command))
            inside = value in tcl_list(unbrace(match.group(3)))
            return inside if match.group(2) == "in" else not inside
        match = re.fullmatch(r"(\S+)\s*(eq|ne|==|!=)\s*(\S+)", text)
        if match:
            left = str(self.word(match.group(1), command))
            right = str(self.word(unbrace(match.group(3)), command))
            return (left == right) == (match.group(2) in ("eq", "=="))
        raise SdcError(f"{command.path}:{command.line}: condition '{text}' is not followed")

    def word(self, word, command):
        if word.startswith("{") and word.endswith("}"):
            return word[1:-1]
        if word.startswith('"') and word.endswith('"'):
            word = word[1:-1]
        parts = []
        at = 0
        while at < len(word):
            char = word[at]
            if char == "[":
                end = closing(word, at, "[", "]")
                inner = commands(word[at + 1:end], command.path)
                value = ""
                for part in inner:
                    part.line = command.line
                    value = self.command(part)
                parts.append(value)
                at = end + 1
            elif char == "$":
                match = re.match(r"\$(\{[^}]*\}|[A-Za-z0-9_:]+)(\([^)]*\))?", word[at:])
                if not match:
                    parts.append("$")
                    at += 1
                    continue
                name = match.group(1).strip("{}")
                if match.group(2):
                    index = str(self.word(match.group(2)[1:-1], command))
                    name = f"{name}({index})"
                    table = self.variables.get(match.group(1).strip("{}"))
                    value = table.get(index) if isinstance(table, dict) else None
                else:
                    value = self.variables.get(name)
                if value is None:
                    value = Opaque("$" + name)
                parts.append(value)
                at += len(match.group(0))
            elif char == "\\" and at + 1 < len(word):
                parts.append(word[at + 1])
                at += 2
            else:
                end = at
                while end < len(word) and word[end] not in "[$\\":
                    end += 1
                parts.append(word[at:end])
                at = end
        if len(parts) == 1:
            return parts[0]
        return "".join(str(part) for part in parts)


# ----------------------------------------------------------------------------
# Exceptions as single constraints
# ----------------------------------------------------------------------------

def parse_arguments(name, args):
    """Flags, options with their objects, and positional values of one call."""
    flags = set()
    options = {}
    positional = []
    at = 0
    while at < len(args):
        arg = args[at]
        text = str(arg) if not isinstance(arg, (list, Objects)) else ""
        if text.startswith("-") and number(text) is None:
            if FROM_TO.match(text) or text in ("-group", "-name", "-source", "-master_clock", "-clock",
                                                  "-comment", "-divide_by", "-multiply_by", "-period",
                                                  "-waveform", "-edges", "-edge_shift", "-from", "-to"):
                options.setdefault(text, []).append(args[at + 1] if at + 1 < len(args) else "")
                at += 2
                continue
            flags.add(text)
        else:
            positional.append(arg)
        at += 1
    return flags, options, positional


def names(value):
    result = []
    for item in flatten(value):
        kind = item.kind if isinstance(item, Objects) else "object"
        patterns = item.patterns if isinstance(item, Objects) else [str(item)]
        result.extend((kind, pattern) for pattern in patterns)
    return result


def atoms(name, args):
    """Break one call into single constraints, each a tuple that a source call may cover."""
    flags, options, positional = parse_arguments(name, args)
    flags.discard("-comment")
    options.pop("-comment", None)
    key = (name, tuple(sorted(flags)))

    if name in PATH_EXCEPTIONS:
        value = positional[-1] if positional and name != "set_false_path" else None
        objects = positional[:-1] if value is not None else positional
        if objects:
            raise SdcError(f"{name} with objects outside -from, -to and -through")
        points = [[(option, item) for item in names(values[0])] for option, values in sorted(options.items())
                  if FROM_TO.match(option)]
        combined = [()]
        for point in points:
            combined = [done + (item,) for done in combined for item in point]
        return [(key, value, combination) for combination in combined]

    if name == "set_clock_groups":
        groups = [[pattern for _, pattern in names(group)] for group in options.get("-group", [])]
        result = []
        for one in range(len(groups)):
            for other in range(len(groups)):
                if one != other:
                    result.extend((key, None, (("clock", first), ("clock", second)))
                                  for first in groups[one] for second in groups[other])
        return result

    if name == "set_case_analysis":
        value = positional[0]
        return [(key, value, (("object", item),)) for item in names(positional[1:])]

    if name in ("create_clock", "create_generated_clock"):
        label = options.get("-name", [""])[0]
        return [(key, None, (("name", ("clock", str(label))),))] if label else \
            [(key, None, (("object", item),)) for item in names(positional)]

    pins = tuple((option, item) for option in ("-from", "-to") for item in names(options.get(option, [[]])[0]))
    return [(key, None, (("object", item),) + pins) for item in names(positional)]


def covers(source, written):
    (source_key, source_value, source_points) = source
    (written_key, written_value, written_points) = written
    if source_key != written_key or len(source_points) != len(written_points):
        return False
    if source_value is not None and written_value is not None:
        left, right = number(source_value), number(written_value)
        if left is not None and right is not None:
            if abs(left - right) > 1e-4:
                return False
        elif not isinstance(source_value, Opaque) and str(source_value) != str(written_value):
            return False
    for (source_option, (source_kind, pattern)), (written_option, (written_kind, name)) in zip(
            sorted(source_points), sorted(written_points)):
        if source_option != written_option or (source_kind == "clock") != (written_kind == "clock"):
            return False
        if not glob(pattern, name):
            return False
    return True


def is_exception(name, args):
    if name != "create_clock":
        return name in EXCEPTIONS
    # A clock on an inner pin counts as an exception, one on a port does not
    return any(isinstance(item, Objects) and item.kind == "object" and "/" in pattern
               for item in flatten(args) for pattern in (item.patterns if isinstance(item, Objects) else []))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Put the source constraints' reasons above a written SDC's exceptions.")
    parser.add_argument("written", help="SDC written by the timer")
    parser.add_argument("--source", required=True, help="the mode's own source SDC, which sources the rest")
    parser.add_argument("--output", required=True, help="SDC with reasons")
    parser.add_argument("--root", default=".", help="folder from which the source SDC is read (default: .)")
    arguments = parser.parse_args()

    written_path = os.path.abspath(arguments.written)
    output_path = os.path.abspath(arguments.output)
    try:
        root = os.path.abspath(arguments.root)
        os.chdir(root)
        reader = Reader(root)
        reader.source(arguments.source)
        sources = []
        for command, name, args in reader.exceptions:
            for atom in atoms(name, args):
                sources.append((atom, command))

        with open(written_path) as handle:
            text = handle.read()
        lines = text.split("\n")
        plain = Reader(root)
        plain.scripts.append(arguments.written)
        inserts = {}
        problems = []
        count = 0
        for command in commands(text, arguments.written):
            name = command.words[0]
            if name not in EXCEPTIONS:
                continue
            args = [plain.word(word, command) for word in command.words[1:]]
            if not is_exception(name, args):
                continue
            count += 1
            reasons = []
            for atom in atoms(name, args):
                matched = [source for source_atom, source in sources if covers(source_atom, atom)]
                described = [source for source in matched if source.reason]
                if not matched:
                    problems.append(f"{arguments.written}:{command.first}: {name} "
                                    f"({' '.join(str(point[1][1]) for point in atom[2])}) matches no source exception")
                elif not described:
                    places = ", ".join(f"{source.path}:{source.line}" for source in matched)
                    problems.append(f"{arguments.written}:{command.first}: {name} has no reason at {places}")
                for source in described:
                    if source.reason not in reasons:
                        reasons.append(source.reason)
            block = [f"# {line}" for reason in reasons for line in reason]
            above = lines[command.first - 1 - len(block):command.first - 1] if block else []
            if block and above != block:
                inserts[command.first] = block
    except (SdcError, OSError, IndexError) as error:
        print(f"sdc_reasons: FAIL {error}", file=sys.stderr)
        return 1

    if problems:
        problems = list(dict.fromkeys(problems))
        for problem in problems:
            print(f"sdc_reasons: FAIL {problem}", file=sys.stderr)
        print(f"sdc_reasons: FAIL {len(problems)} exception parts without a reason", file=sys.stderr)
        return 1

    output = []
    for number_, line in enumerate(lines, start=1):
        output.extend(inserts.get(number_, []))
        output.append(line)
    with open(output_path, "w") as handle:
        handle.write("\n".join(output))
    print(f"sdc_reasons: {count} exceptions with reasons in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
