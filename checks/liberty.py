import re
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[{}();:,]|\\\s*\n|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def read(path):
    """The library group of a Liberty file, with attributes as plain strings."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("\\")]
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}") and not (end > index + 2 and tokens[end + 1:end + 2] == [":"]):
                end += 1
            stack[-1].attributes[name] = " ".join(_unquote(token) for token in tokens[index + 2:end])
            index = end
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [_unquote(token) for token in tokens[index + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(name, " ".join(arguments))
                index = close + 1
            continue
        raise ValueError(f"{path}: unexpected '{token}' after {stack[-1].kind} {stack[-1].arguments}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


# boolean functions
# liberty writes not as a prefix ! or a postfix ', and as *, & or juxtaposition, or as + or |, xor as ^
def expression(text, names):
    """Verilog text of a Liberty boolean function; names maps each Liberty name to its Verilog name."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"function '{text}' has unknown characters")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({either()})"
            if take() != ")":
                raise ValueError(f"function '{text}': unbalanced")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in names:
            result = names[token]
        else:
            raise ValueError(f"function '{text}': unknown name {token}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def both():
        terms = [primary()]
        while peek() is not None and (peek() in ("*", "&") or peek() == "!" or peek() == "(" or peek() in names or peek() in ("0", "1")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = either()
    if position != len(tokens):
        raise ValueError(f"function '{text}': text left over")
    return result


def names_in(text):
    return set(re.findall(r"[A-Za-z_][\w\[\]]*", text))
