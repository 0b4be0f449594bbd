# Patched copies of the reference model
import importlib.util
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def model_sections(text):
    """The parts of a patch that change files under model/."""
    sections = []
    for line in text.splitlines(keepends=True):
        if line.startswith("diff ") or not sections:
            sections.append([])
        sections[-1].append(line)
    return "".join("".join(section) for section in sections if " a/model/" in section[0])


def lay_model(name, patches):
    """Copy model/, apply the model's part of each patch and import the result as name.

    Returns the temporary folder, which must be kept for as long as the copy is used.
    """
    folder = tempfile.TemporaryDirectory(prefix=f"{name}-")
    tree = Path(folder.name)
    shutil.copytree(ROOT / "model", tree / "model", ignore=shutil.ignore_patterns("__pycache__"))
    for patch in patches:
        text = model_sections(patch.read_text())
        if not text:
            continue
        done = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(tree)],
                              input=text, text=True, capture_output=True)
        if done.returncode:
            raise RuntimeError(f"{patch.name} does not apply to model/:\n{done.stdout}{done.stderr}")
        print(f"applied the model part of {patch.name}")
    spec = importlib.util.spec_from_file_location(name, tree / "model" / "__init__.py",
                                                  submodule_search_locations=[str(tree / "model")])
    package = importlib.util.module_from_spec(spec)
    sys.modules[name] = package
    spec.loader.exec_module(package)
    return folder
