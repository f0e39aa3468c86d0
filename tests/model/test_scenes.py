# Scene files: format, limits and regeneration

import filecmp
import os

import pytest

from model import scene as generator
from model.node import check_word

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
FILES = {"counts.hex": 8, "nodes.hex": 64, "rays.hex": 64, "hits.hex": 24, "expected.hex": 18}
SIZE_LIMIT = 2 * 1024 * 1024


@pytest.mark.parametrize("name", sorted(generator.SCENES))
def test_scene_format(name):
    directory = os.path.join(CASES, name)
    lines = {}
    for file_name, width in FILES.items():
        with open(os.path.join(directory, file_name)) as handle:
            content = handle.read().splitlines()
        assert all(len(line) == width for line in content), file_name
        assert all(int(line, 16) >= 0 for line in content)
        lines[file_name] = content
    counts = [int(line, 16) for line in lines["counts.hex"]]
    assert len(counts) == 5
    assert 1 <= counts[0] <= generator.MAX_RAYS
    assert counts[1] <= generator.MAX_ENTRIES
    assert len(lines["nodes.hex"]) == 8192
    assert len(lines["rays.hex"]) == counts[0] == len(lines["expected.hex"])
    assert len(lines["hits.hex"]) == counts[1]
    keys = [int(line[:8], 16) for line in lines["hits.hex"]]
    assert keys == sorted(keys)
    for line in lines["nodes.hex"]:
        if int(line, 16):
            check_word(int(line, 16))
    used = {k // 64 for k, line in enumerate(lines["nodes.hex"]) if int(line, 16)}
    assert used == set(range(counts[2]))
    size = sum(os.path.getsize(os.path.join(directory, f)) for f in os.listdir(directory))
    print("%s: %d bytes" % (name, size))
    assert size < SIZE_LIMIT
    with open(os.path.join(directory, "README.rst")) as handle:
        assert generator.GENERATOR_COMMAND in handle.read()


@pytest.mark.parametrize("name", sorted(generator.SCENES))
def test_scene_regenerates(name, tmp_path):
    print("regenerating %s" % name)
    scene, seed = generator.build(name)
    generator.write_scene(scene, str(tmp_path), seed)
    for file_name in list(FILES) + ["README.rst"]:
        assert filecmp.cmp(os.path.join(CASES, name, file_name), str(tmp_path / file_name), shallow=False), file_name
