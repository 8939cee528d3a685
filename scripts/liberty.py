import re
from bisect import bisect_right
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith('/*') and not token.startswith('\\')]
    root = Group('file', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            if not stack:
                raise ValueError('unbalanced braces')
            index += 1
        elif token == ';':
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ':':
            value = tokens[index + 2]
            stack[-1].attributes[token] = value.strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == '(':
            close = tokens.index(')', index + 2)
            arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ',']
            if close + 1 < len(tokens) and tokens[close + 1] == '{':
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                index = close + 1
        else:
            raise ValueError(f'unparsed token {token!r} near token {index}')
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(',') if value.strip()]


class Table:
    """A lookup table of a timing group, with the axes of its template."""

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f'variable_{axis}') if template else None
            index = group.attributes.get(f'index_{axis}') or (template.attributes.get(f'index_{axis}') if template else None)
            if variable is None or index is None:
                continue
            self.variables.append(variable)
            self.indices.append(numbers(index))
        rows = [numbers([row]) for row in group.attributes.get('values', [])]
        if not rows:
            raise ValueError(f'{group.kind} has no values')
        if len(self.indices) == 2:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise ValueError(f'{group.kind} values do not fit the axes of {group.arguments[0]}')
            self.values = rows
        elif len(self.indices) == 1:
            flat = [value for row in rows for value in row]
            if len(flat) != len(self.indices[0]):
                raise ValueError(f'{group.kind} values do not fit the axis of {group.arguments[0]}')
            self.values = flat
        else:
            self.values = rows[0][0]

    def at(self, point):
        """Value at a point given as {variable: value}, linear between and beyond the index points."""
        if not self.indices:
            return self.values
        places = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ValueError(f'no value given for {variable}')
            places.append(place(index, point[variable]))
        if len(places) == 1:
            (low, high, share), = places
            return self.values[low] + share * (self.values[high] - self.values[low])
        (row_low, row_high, row_share), (column_low, column_high, column_share) = places

        def row(number):
            values = self.values[number]
            return values[column_low] + column_share * (values[column_high] - values[column_low])
        return row(row_low) + row_share * (row(row_high) - row(row_low))


def place(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    high = min(max(bisect_right(index, value), 1), len(index) - 1)
    low = high - 1
    return low, high, (value - index[low]) / (index[high] - index[low])


def templates(library):
    return {group.arguments[0]: group for group in library.find('lu_table_template')}
