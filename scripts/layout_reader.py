# DEF and LEF reading for the target checks
import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


class ReadError(Exception):
    pass


def kit_lefs():
    """Technology LEF first, then the standard cells and SRAMs, as installed."""
    tech = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
    cells = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_*.lef")))
    srams = [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128")]
    missing = [path for path in [tech] + srams if not os.path.isfile(path)]
    if missing or len(cells) < 4:
        raise ReadError("kit LEF missing: %s" % (missing or "standard cells"))
    return [tech] + cells + srams


def statements(text):
    """Split DEF or LEF text into statements of tokens, dropping comments."""
    text = re.sub(r"(?m)#.*$", "", text)
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


class Lef:
    """Masters, sites, routing layers in order and via layers from LEF files."""

    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        self.layers = []
        self.vias = {}
        for path in paths:
            if not os.path.isfile(path):
                raise ReadError("no LEF at %s" % path)
            with open(path, errors="replace") as handle:
                self._read(handle.read().splitlines())
        if not self.masters:
            raise ReadError("no MACRO in %s" % " ".join(paths))

    def _read(self, lines):
        block = None
        name = None
        pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if block is None and key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block, name = key, key
            elif block is None and key in ("MACRO", "SITE", "VIA", "LAYER", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                block, name = key, words[1]
                if key == "MACRO":
                    self.masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif key == "VIA":
                    self.vias[name] = set()
            elif key == "END" and len(words) == 2 and words[1] == name and pin is None:
                block, name = None, None
            elif block == "MACRO":
                macro = self.masters[name]
                if key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and key == "END" and words[1:] == [pin]:
                    pin = None
                elif pin is not None and key in ("DIRECTION", "USE"):
                    macro["pins"][pin][key.lower()] = words[1]
                elif pin is None and key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif pin is None and key == "SIZE":
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif block == "SITE" and key == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
            elif block == "VIA" and key == "LAYER":
                self.vias[name].add(words[1])
            elif block == "LAYER" and key == "TYPE" and words[1] == "ROUTING" and name not in self.layers:
                self.layers.append(name)

    def size(self, component):
        """Width and height of a placed component in microns, turned by its orientation."""
        master = self.masters.get(component["master"])
        if master is None:
            raise ReadError("no LEF for master %s" % component["master"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            return master["height"], master["width"]
        return master["width"], master["height"]

    def box(self, component):
        width, height = self.size(component)
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Def:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path, nets=False):
        if not os.path.isfile(path):
            raise ReadError("no DEF at %s" % path)
        with open(path, errors="replace") as handle:
            text = handle.read()
        self.path = path
        self.design = ""
        self.units = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.nets = {}
        self._parse(text, nets)

    def _fail(self, what, tokens):
        raise ReadError("%s: unparsed %s: %s" % (self.path, what, " ".join(tokens)[:200]))

    def _um(self, value):
        return int(value) / self.units

    def _parse(self, text, nets):
        section = None
        declared = {}
        for tokens in statements(text):
            # A section's END shares a statement with whatever follows it.
            while tokens and tokens[0] == "END" and len(tokens) >= 2 and tokens[1] == section:
                section = None
                tokens = tokens[2:]
            if not tokens:
                continue
            key = tokens[0]
            if section is None:
                if key == "DESIGN":
                    self.design = tokens[1]
                elif key == "UNITS":
                    self.units = int(tokens[3])
                elif key == "DIEAREA":
                    self._die(tokens)
                elif key == "ROW":
                    self._row(tokens)
                elif key in ("COMPONENTS", "PINS", "VIAS", "NETS", "SPECIALNETS", "BLOCKAGES", "GROUPS", "REGIONS", "FILLS",
                             "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES"):
                    section = key
                    declared[key] = int(tokens[1]) if len(tokens) > 1 and tokens[1].isdigit() else None
            elif section not in ("COMPONENTS", "PINS", "VIAS", "NETS"):
                continue
            elif key != "-":
                self._fail(section.lower(), tokens)
            elif section == "COMPONENTS":
                self._component(tokens)
            elif section == "PINS":
                self._pin(tokens)
            elif section == "VIAS":
                self._via(tokens)
            elif section == "NETS" and nets:
                self._net(tokens)
        for key, found in (("COMPONENTS", self.components), ("PINS", self.pins)):
            if declared.get(key) is not None and declared[key] != len(found):
                raise ReadError("%s: %d %s declared, %d read" % (self.path, declared[key], key, len(found)))
        if self.units <= 0:
            raise ReadError("%s: no UNITS DISTANCE MICRONS" % self.path)
        if self.die is None:
            raise ReadError("%s: no DIEAREA" % self.path)

    def _die(self, tokens):
        points = [(self._um(x), self._um(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(tokens))]
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
            raise ReadError("%s: DIEAREA is not a rectangle: %s" % (self.path, " ".join(tokens)))
        self.die = (xs[0], ys[0], xs[1], ys[1])

    def _row(self, tokens):
        # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
        try:
            row = {"site": tokens[2], "x": self._um(tokens[3]), "y": self._um(tokens[4]), "count_x": 1, "count_y": 1,
                   "step_x": 0.0, "step_y": 0.0}
            if "DO" in tokens:
                index = tokens.index("DO")
                row["count_x"], row["count_y"] = int(tokens[index + 1]), int(tokens[index + 3])
            if "STEP" in tokens:
                index = tokens.index("STEP")
                row["step_x"], row["step_y"] = self._um(tokens[index + 1]), self._um(tokens[index + 2])
        except (IndexError, ValueError):
            self._fail("ROW", tokens)
        self.rows.append(row)

    def _component(self, tokens):
        component = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    component.update(status=word, x=self._um(tokens[index + 2]), y=self._um(tokens[index + 3]),
                                     orient=tokens[index + 5])
                except (IndexError, ValueError):
                    self._fail("component", tokens)
        self.components[tokens[1]] = component

    def _pin(self, tokens):
        pin = {"net": "", "direction": "", "use": "SIGNAL", "x": None, "y": None, "layers": set()}
        for index, word in enumerate(tokens[:-1]):
            following = tokens[index + 1]
            if word == "NET":
                pin["net"] = following
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = following
            elif word == "LAYER":
                pin["layers"].add(following)
            elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                try:
                    pin["x"], pin["y"] = self._um(tokens[index + 2]), self._um(tokens[index + 3])
                except (IndexError, ValueError):
                    self._fail("pin", tokens)
        self.pins[tokens[1].replace("\\", "")] = pin

    def _via(self, tokens):
        layers = set()
        for index, word in enumerate(tokens[:-1]):
            if word in ("RECT", "POLYGON"):
                layers.add(tokens[index + 1])
            elif word == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
        self.vias[tokens[1]] = layers

    def _net(self, tokens):
        # Layers are named right after ROUTED, FIXED, COVER and NEW, and vias stand between the points.
        layers, vias = set(), set()
        wiring = attribute = False
        depth = skip = 0
        previous = ""
        for word in tokens[2:]:
            if word in ("(", ")"):
                depth += 1 if word == "(" else -1
                continue
            if depth:
                continue
            if skip:
                skip -= 1
            elif word == "+":
                attribute = True
            elif attribute:
                attribute = False
                wiring = word in WIRE_KEYWORDS
            elif not wiring:
                pass
            elif previous in WIRE_KEYWORDS:
                layers.add(word)
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                skip = 1
            elif word not in WIRE_KEYWORDS and word not in ("TAPER", "RECT", "VIRTUAL") and word not in ORIENTATIONS \
                    and not word.isdigit():
                vias.add(word)
            previous = word
        self.nets[tokens[1]] = (layers, vias)

    def core(self, lef):
        """The bounding box of every row, which is the core area."""
        boxes = []
        for row in self.rows:
            if row["site"] not in lef.sites:
                raise ReadError("%s: site %s is in no LEF" % (self.path, row["site"]))
            width, height = lef.sites[row["site"]]
            step_x = row["step_x"] or width
            step_y = row["step_y"] or height
            boxes.append((row["x"], row["y"], row["x"] + step_x * (row["count_x"] - 1) + width,
                          row["y"] + step_y * (row["count_y"] - 1) + height))
        if not boxes:
            raise ReadError("%s: no ROW" % self.path)
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
