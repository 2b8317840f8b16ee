#!/usr/bin/env python3
# Give VCD identifier codes that OpenSTA's read_vcd misreads a safe form
#
# Usage: vcd_codes.py IN OUT    (OUT may be IN; the file is replaced when done)
#
# read_vcd splits the file into words and skips the value of a real variable,
# so it reads the code after that value as a word of its own: a code that
# begins with # as a time step, on which it stops with "stoll", and one that
# begins with 0, 1, x, z, u or b (either case) as a value change of another
# code, whose pins then take a wrong activity without a warning. Verilator
# draws its codes from every printable character. On the netlist of commit
# 71e5c15 a real-valued bench signal had the code #?-, and on that of commit
# d3a1c69 two had U>- and U$. Every code that begins with one of
# # $ 0 1 x X z Z u U b B, of any variable, since # and $ also open a time
# step and a command, gets a run of ~ in front, one longer than any code, so
# the new codes are unique, in the header and in every value change alike.
# make check-vcd-codes shows both faults on tests/cases/vcd_codes*.vcd.
#
# Every line is parsed: a variable that is not on one line in the form
# $var TYPE WIDTH CODE NAME [RANGE] $end, a value change of a code the header
# does not declare, and any line that is not a time, a value change or a
# dump command stop the run with the line number, and OUT is not written.

import os
import re
import sys

UNSAFE_FIRST = set("#$01xXzZuUbB")
VALUE_CHARS = set("01xXzZuU")
DUMP_COMMANDS = {"$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"}
HEADER_BLOCKS = {"$date", "$version", "$comment", "$timescale"}
CODE = re.compile(r"[!-~]+\Z")
VAR = re.compile(r"(\s*\$var\s+\S+\s+\S+\s+)(\S+)(.*)", re.S)
REAL = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?\Z|[-+]?(inf|nan)\Z", re.I)


class VcdError(Exception):
    pass


def read_header(lines):
    """The header lines up to $enddefinitions, the codes and their types."""
    header = []
    codes = {}
    block = None
    for number, line in lines:
        header.append(line)
        words = line.split()
        if block:
            if "$end" in words:
                block = None
            continue
        if not words:
            continue
        if words[0] in HEADER_BLOCKS:
            if "$end" not in words:
                block = words[0]
            continue
        if words[0] == "$var":
            if len(words) not in (6, 7) or words[-1] != "$end" or not words[2].isdigit() \
                    or int(words[2]) < 1 or not CODE.match(words[3]):
                raise VcdError("line %d: cannot parse the variable: %s" % (number, line.rstrip()))
            code, kind = words[3], words[1]
            if codes.setdefault(code, kind) != kind:
                raise VcdError("line %d: code %s declared as %s and %s"
                               % (number, code, codes[code], kind))
            continue
        if words[0] in ("$scope", "$upscope"):
            if words[-1] != "$end":
                raise VcdError("line %d: cannot parse the scope: %s" % (number, line.rstrip()))
            continue
        if words[0] == "$enddefinitions":
            return header, codes
        raise VcdError("line %d: not a header line: %s" % (number, line.rstrip()))
    raise VcdError("no $enddefinitions")


def main():
    if len(sys.argv) != 3:
        print("usage: vcd_codes.py IN OUT")
        return 2
    source, target = sys.argv[1], sys.argv[2]
    temporary = target + ".codes"
    try:
        with open(source) as vcd:
            lines = enumerate(vcd, 1)
            header, codes = read_header(lines)
            longest = max((len(code) for code in codes), default=0)
            prefix = "~" * (longest + 1)
            renamed = {code: prefix + code for code in codes if code[0] in UNSAFE_FIRST}
            hash_led = sum(1 for code in renamed if code[0] == "#")
            real = sum(1 for code in renamed if codes[code] == "real")
            known = set(codes)
            changes = 0
            with open(temporary, "w") as out:
                for line in header:
                    match = VAR.match(line)
                    if match and match.group(2) in renamed:
                        line = match.group(1) + renamed[match.group(2)] + match.group(3)
                    out.write(line)
                write = out.write
                for number, line in lines:
                    head = line[:1]
                    if head in VALUE_CHARS:
                        code = line[1:].rstrip()
                        if code not in known:
                            raise VcdError("line %d: cannot parse the value change: %s"
                                           % (number, line.rstrip()))
                        if code in renamed:
                            line = head + renamed[code] + "\n"
                        changes += 1
                    elif head == "#":
                        if not line[1:].rstrip().isdigit():
                            raise VcdError("line %d: cannot parse the time: %s"
                                           % (number, line.rstrip()))
                    elif head in "bBrR" and head:
                        words = line.split()
                        value = words[0][1:]
                        if head in "bB":
                            good = value != "" and not set(value) - VALUE_CHARS
                        else:
                            good = REAL.match(value) is not None
                        if len(words) != 2 or not good or words[1] not in known:
                            raise VcdError("line %d: cannot parse the value change: %s"
                                           % (number, line.rstrip()))
                        if words[1] in renamed:
                            line = "%s %s\n" % (words[0], renamed[words[1]])
                        changes += 1
                    else:
                        words = line.split()
                        if words and not (len(words) == 1 and words[0] in DUMP_COMMANDS):
                            raise VcdError("line %d: cannot parse: %s" % (number, line.rstrip()))
                    write(line)
    except VcdError as error:
        print("vcd codes: %s: %s" % (source, error))
        if os.path.exists(temporary):
            os.remove(temporary)
        return 1
    os.replace(temporary, target)
    print("vcd codes: %d codes, %d value changes, %d codes renamed (%d begin with #, %d of real"
          " variables)" % (len(codes), changes, len(renamed), hash_led, real))
    return 0


if __name__ == "__main__":
    sys.exit(main())
