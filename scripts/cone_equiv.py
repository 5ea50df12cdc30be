#!/usr/bin/env python3
"""Proves the points that the signoff command's equiv check left undecided, one cone at a time."""

import argparse
import gzip
import glob
import os
import re
import sys

MONOMIAL_LIMIT = 200000


class Undecided(Exception):
    pass


# Liberty functions

def read_functions(paths):
    functions = {}
    cell_pattern = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_pattern = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)')
    function_pattern = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            for line in handle:
                match = cell_pattern.search(line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_pattern.search(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.search(line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def tokenize(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise Undecided(f'unparsed function "{text}"')
    return tokens


class Parser:
    """Liberty Boolean expressions: ! and postfix ' negate, ^ then * (or juxtaposition) then + bind."""

    def __init__(self, text, value):
        self.tokens = tokenize(text)
        self.position = 0
        self.value = value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise Undecided(f'trailing token {self.peek()}')
        return result

    def parse_or(self):
        result = self.parse_xor()
        while self.peek() in ('+', '|'):
            self.take()
            result = anf_or(result, self.parse_xor())
        return result

    def parse_xor(self):
        result = self.parse_and()
        while self.peek() == '^':
            self.take()
            result = anf_xor(result, self.parse_and())
        return result

    def parse_and(self):
        result = self.parse_unary()
        while self.peek() is not None and self.peek() not in ('+', '|', '^', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            result = anf_and(result, self.parse_unary())
        return result

    def parse_unary(self):
        token = self.take()
        if token == '!':
            result = anf_not(self.parse_unary())
        elif token == '(':
            result = self.parse_or()
            if self.take() != ')':
                raise Undecided('unbalanced parenthesis')
        elif token == '0':
            result = ZERO
        elif token == '1':
            result = ONE
        elif token is not None and re.match(r'[A-Za-z_]', token):
            result = self.value(token)
        else:
            raise Undecided(f'unexpected token {token}')
        while self.peek() == "'":
            self.take()
            result = anf_not(result)
        return result


# Algebraic normal form: a set of monomials, each a frozenset of variables.
# Two functions are equal exactly when their forms are equal.

ZERO = frozenset()
ONE = frozenset([frozenset()])


def checked(form):
    if len(form) > MONOMIAL_LIMIT:
        raise Undecided(f'more than {MONOMIAL_LIMIT} monomials')
    return form


def anf_xor(a, b):
    return checked(a ^ b)


def anf_not(a):
    return a ^ ONE


def anf_and(a, b):
    if len(a) * len(b) > 20 * MONOMIAL_LIMIT:
        raise Undecided('product too large')
    result = set()
    for x in a:
        for y in b:
            result ^= {x | y}
    return checked(frozenset(result))


def anf_or(a, b):
    return anf_xor(anf_xor(a, b), anf_and(a, b))


def anf_variable(name):
    return frozenset([frozenset([name])])


# Netlists

class Netlist:
    def __init__(self, path, functions, held):
        self.path = path
        self.functions = functions
        self.held = held
        self.instances = {}
        self.driver = {}
        self.ports = set()
        self.assigns = {}
        self.memo = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith(('module', 'endmodule', 'wire', 'output', 'inout')):
                continue
            if statement.startswith('input'):
                for name in self.declared(statement[len('input'):]):
                    self.ports.add(name)
                continue
            if statement.startswith('assign'):
                left, right = statement[len('assign'):].split('=', 1)
                self.assigns[self.net(left)] = self.net(right)
                continue
            match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
            if not match:
                raise Undecided(f'{path}: unparsed statement "{statement[:80]}"')
            cell, name, body = match.groups()
            pins = {}
            for pin_match in re.finditer(r'\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)', body):
                pins[pin_match.group(1)] = pin_match.group(2)
            self.instances[self.clean(name)] = (cell, pins)
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[self.net(net)] = (self.clean(name), cell, pin)

    def declared(self, text):
        text = re.sub(r'\[[^\]]*\]', '', text)
        names = [self.clean(item) for item in text.split(',') if item.strip()]
        return names

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith('\\'):
            name = name[1:]
        return name.strip()

    def net(self, text):
        text = text.strip()
        if text.startswith('\\'):
            return text[1:].strip()
        return re.sub(r'\s+', '', text)

    def is_output(self, cell, pin):
        if cell in self.functions:
            return pin in self.functions[cell] or pin in ('Q', 'QN')
        return pin in ('Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L')

    def bus(self, instance, pin):
        cell, pins = self.instances[instance]
        text = pins[pin].strip()
        if text.startswith('{'):
            items = [self.net(item) for item in self.split_concat(text[1:-1])]
        else:
            items = [self.net(text)]
        return list(reversed(items))

    @staticmethod
    def split_concat(text):
        items = []
        current = ''
        for part in re.split(r'(\s,\s|,)', text):
            if part.strip() == ',':
                items.append(current)
                current = ''
            else:
                current += part
        items.append(current)
        return [item for item in items if item.strip()]

    def register_name(self, instance):
        return instance.split('$')[0]

    def form(self, net):
        if net in self.memo:
            return self.memo[net]
        result = self.compute(net)
        self.memo[net] = result
        return result

    def compute(self, net):
        if net in ("1'b0", "1'h0"):
            return ZERO
        if net in ("1'b1", "1'h1"):
            return ONE
        if net in self.assigns:
            return self.form(self.assigns[net])
        if net in self.held:
            return ONE if self.held[net] else ZERO
        if net not in self.driver:
            if net in self.ports or net.split('[')[0] in self.ports:
                return anf_variable('port:' + net)
            raise Undecided(f'{self.path}: net {net} has no driver')
        instance, cell, pin = self.driver[net]
        if cell.startswith(('DFF', 'SDF', 'ASYNC_DFF')):
            state = anf_variable('register:' + self.register_name(instance))
            return anf_not(state) if pin.endswith('N') else state
        if cell not in self.functions or pin not in self.functions[cell]:
            raise Undecided(f'{self.path}: no function for {cell}/{pin} ({instance})')
        pins = self.instances[instance][1]

        def value(name):
            if name not in pins:
                raise Undecided(f'{self.path}: {instance} has no pin {name}')
            return self.form(self.net(pins[name]))

        return Parser(self.functions[cell][pin], value).parse()


def liberty_paths():
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7')
    paths = []
    for pattern in ('*_RVT_TT_*.lib*', '*_LVT_TT_*.lib*', '*_SLVT_TT_*.lib*'):
        paths += sorted(glob.glob(os.path.join(platform, 'lib', 'NLDM', pattern)))
    if not paths:
        raise Undecided(f'no Liberty file under {platform}/lib/NLDM')
    return paths


def read_points(path):
    points = []
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        match = re.match(r'undecided macros (\S+)/(\w+)\[(\d+)\]$', line)
        if not match:
            raise Undecided(f'{path}: a point this check does not take: "{line}"')
        points.append((match.group(1), match.group(2), int(match.group(3))))
    if not points:
        raise Undecided(f'{path}: no point listed')
    return points


def counterexample(difference):
    smallest = min(difference, key=len)
    return ', '.join(sorted(smallest)) or 'every variable 0'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('synth', help='the synthesised netlist of the equiv check')
    parser.add_argument('final', help='the final netlist')
    parser.add_argument('points', help='points.txt of the equiv check')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in functional mode')
    arguments = parser.parse_args()

    try:
        held = {}
        for item in arguments.hold:
            port, value = item.split('=')
            held[port] = int(value)
        functions = read_functions(liberty_paths())
        points = read_points(arguments.points)
        synth = Netlist(arguments.synth, functions, held)
        final = Netlist(arguments.final, functions, held)
    except (Undecided, OSError, ValueError) as error:
        print(f'FAIL: {error}')
        return 1

    failed = 0
    for instance, pin, bit in points:
        label = f'{instance}/{pin}[{bit}]'
        try:
            reference = synth.form(synth.bus(instance, pin)[bit])
            implementation = final.form(final.bus(instance, pin)[bit])
        except (Undecided, KeyError, IndexError) as error:
            print(f'UNDECIDED {label}: {error}')
            failed += 1
            continue
        support = set().union(*reference) if reference else set()
        if reference == implementation:
            print(f'PROVED {label}: {len(reference)} monomials over {len(support)} variables')
        else:
            difference = reference ^ implementation
            print(f'DIFFER {label}: the two sides differ with these variables at 1 and the rest at 0: '
                  f'{counterexample(difference)}')
            failed += 1

    print(f'{len(points) - failed} of {len(points)} points proved')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
