import json
import sys

source, prefix, *folders = sys.argv[1:]


def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and value.split('/')[0] in folders and '/' in value:
        return f'{prefix}/{value}'
    return value


with open(source) as handle:
    design = json.load(handle)
json.dump(moved(design), sys.stdout, indent=2)
print()
